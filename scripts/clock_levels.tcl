# Clock arrival across the top and the tile copies

# Require the flat timing session
# This file runs inside scripts/flat_timing.tcl after the constraints, and
# takes the tile copies, the register latencies and the report folder from it.
if {![info exists latencies] || ![info exists tiles]} {
  error "clock_levels.tcl runs inside scripts/flat_timing.tcl"
}

# Set the bound, a tenth of the clk period unless HSC_SKEW_BOUND is given in ps
if {[info exists ::env(HSC_SKEW_BOUND)]} {
  set bound $::env(HSC_SKEW_BOUND)
} else {
  set bound [expr {0.1 * [get_property [get_clocks clk] period]}]
}

# Collect the arrival of every clk register by instance
# The arrival is the sign-off one, midway between early and late latency at
# the register's active edge.
set arrival {}
dict for {pin corners} [dict get $latencies clk] {
  dict set arrival [get_full_name [$pin instance]] [expr {[lindex [dict values $corners] 0] * 1e12}]
}

proc owner {instance} {
  global tiles
  set head [lindex [split $instance /] 0]
  return [expr {$head in $tiles ? $head : "top"}]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

# Write the arrival of every register
set handle [open [file join $report_dir clock_arrivals_$tag.txt] w]
dict for {instance time} $arrival {
  lappend group([owner $instance]) $time
  puts $handle [format "%-8s %8.1f  %s" [owner $instance] $time $instance]
}
close $handle

# Summarize each group
puts "Clock arrival at the clk registers, ps:"
puts [format "  %-8s %9s %8s %8s %8s %8s" group registers min mean max spread]
foreach name [concat top $tiles] {
  if {![info exists group($name)]} {
    fail "$name has no clk register with a propagated arrival"
    continue
  }
  set values [lsort -real $group($name)]
  puts [format "  %-8s %9d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] [lindex $values 0] [mean $values] \
    [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Find the registers on both sides of each tile's ports
# A register faces a port when combinational logic alone joins its data
# input to a port input, or its output to a port output. scan_en reaches
# every scan flop and is left out with clk.
proc registers_of {pins} {
  global arrival
  set found {}
  foreach pin $pins {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $arrival $instance]} {
      dict set found $instance 1
    }
  }
  return [dict keys $found]
}
set table {}
foreach tile $tiles {
  set data_in {}
  foreach pin [get_pins -filter "direction==input" $tile/*] {
    if {[get_name $pin] ni {clk scan_en}} {
      lappend data_in $pin
    }
  }
  set data_out [get_pins -filter "direction==output" $tile/*]
  set inward [registers_of [get_fanout -from $data_in -flat -endpoints_only]]
  set outward [registers_of [get_fanin -to $data_out -flat -startpoints_only]]
  set senders [registers_of [get_fanin -to $data_in -flat -startpoints_only]]
  set receivers [registers_of [get_fanout -from $data_out -flat -endpoints_only]]
  set top_side {}
  foreach instance [lsort -unique [concat $senders $receivers]] {
    if {[owner $instance] eq "top"} {
      lappend top_side [dict get $arrival $instance]
    }
  }
  set tile_side {}
  foreach instance [lsort -unique [concat $inward $outward]] {
    if {[owner $instance] eq $tile} {
      lappend tile_side [dict get $arrival $instance]
    }
  }
  lappend table [list $tile [llength $top_side] [mean $top_side] [llength $tile_side] [mean $tile_side]]
}

# Compare the mean arrivals on both sides of each tile's ports
set handle [open [file join $report_dir summary_$tag.txt] a]
puts [format "Clock arrival across the tile ports, ps (bound %.1f):" $bound]
puts [format "  %-8s %8s %9s %9s %10s %11s  %s" tile top_regs top_mean tile_regs tile_mean difference verdict]
foreach row $table {
  lassign $row tile top_count top_mean tile_count tile_mean
  set difference [expr {$top_mean - $tile_mean}]
  set verdict [expr {$top_count && $tile_count && abs($difference) <= $bound ? "pass" : "fail"}]
  set line [format "%-8s %8d %9.1f %9d %10.1f %11.1f  %s" $tile $top_count $top_mean $tile_count $tile_mean \
    $difference $verdict]
  puts "  $line"
  puts $handle "arrival $line"
  if {!$top_count || !$tile_count} {
    fail "$tile has no clk register on one side of its ports"
  } elseif {$verdict eq "fail"} {
    fail [format "%s clock arrival differs by %.1f ps across its ports, beyond %.1f ps" $tile $difference $bound]
  }
}
close $handle
