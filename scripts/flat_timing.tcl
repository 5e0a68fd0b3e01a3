# Flat timing of the top with its tiles expanded
source [file dirname [file normalize [info script]]]/../flow/top/settings.tcl
set scripts_dir [file dirname [file normalize [info script]]]

set corner $::env(HSC_CORNER)
set mode $::env(HSC_MODE)
set report_dir $::env(HSC_REPORTS)
set tag ${mode}_$corner
file mkdir $report_dir
set failures {}
set started [clock seconds]

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc progress {message} {
  global started
  puts [format "Flat timing: %s (%d s)" $message [expr {[clock seconds] - $started}]]
}

proc verdict {} {
  global failures tag
  if {[llength $failures]} {
    puts "FAIL flat timing $tag: [llength $failures] failed checks"
    exit 1
  }
  puts "PASS flat timing $tag"
  exit 0
}

# Check the inputs
foreach name {HSC_TOP_NETLIST HSC_TOP_SPEF HSC_TILE_NETLIST HSC_TILE_SPEF HSC_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "missing input $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  } else {
    progress "$name [file normalize $::env($name)], written [clock format [file mtime $::env($name)] -format {%Y-%m-%d %H:%M}]"
  }
}
if {[llength $failures]} {
  verdict
}

# Read the cell libraries of both flavours and the SRAM views
# The tile's own views are left out, so that its netlist is linked in their place.
suppress_msg 1212
foreach vt [concat $primary_vt $other_vts] {
  foreach lib [liberty_files $vt $corner_tag($corner)] {
    read_liberty $lib
  }
}
foreach lib $sram_libs {
  read_liberty $lib
}
progress "read the $corner libraries"

# Link the top over the tile netlist
read_verilog $::env(HSC_TILE_NETLIST)
read_verilog $::env(HSC_TOP_NETLIST)
link_design hsc_top
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name==$tile_master" *] {get_full_name $cell}]]
progress "linked hsc_top with [llength $tiles] tile copies, [sta::network_leaf_instance_count] leaf cells"

# Check that every tile copy is expanded and every connected cell has a library cell
if {![llength $tiles]} {
  fail "no instance of $tile_master in the top netlist"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    fail "$tile is a black box: the netlist has no module $tile_master"
  }
}
set unlinked {}
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  } else {
    incr physical
  }
}
if {$physical} {
  puts "Flat timing: $physical cells without pins or library cell (fill, decap, taps) are left untimed"
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells without a library cell, first [lindex $unlinked 0]"
}
if {[llength $failures]} {
  verdict
}

# Read the parasitics of the top, then of each tile copy
# The order matters. A tile's SPEF joins its port nets onto the top's
# networks at the tile pins, whereas a top SPEF read last would replace those
# networks and drop the tiles' share of them. HSC_SPEF_SKIP names copies to
# leave out, which the self-test uses.
set skipped [expr {[info exists ::env(HSC_SPEF_SKIP)] ? $::env(HSC_SPEF_SKIP) : {}}]
read_spef $::env(HSC_TOP_SPEF)
progress "read the top parasitics"
foreach tile $tiles {
  if {$tile in $skipped} {
    puts "Flat timing: parasitics of $tile left out on request"
    continue
  }
  read_spef -path $tile $::env(HSC_TILE_SPEF)
  progress "read the parasitics of $tile"
}

# Count unannotated drivers by owner
# A driver without loads (a clock tree's dummy load, an unused input port)
# has no parasitics to annotate and is counted apart.
proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set wires 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr wires
      }
    }
    $edges finish
  }
  return [expr {$wires > 0}]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set owners [concat top $tiles]
foreach owner $owners {
  set unannotated($owner) 0
  set unloaded($owner) 0
}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set owner [lindex [split $name /] 0]
  if {$owner ni $tiles} {
    set owner top
  }
  if {[has_loads $name]} {
    incr unannotated($owner)
  } else {
    incr unloaded($owner)
  }
}
puts "Parasitic annotation:"
puts [format "  %-8s %12s %14s" owner unannotated "without loads"]
foreach owner $owners {
  puts [format "  %-8s %12d %14d" $owner $unannotated($owner) $unloaded($owner)]
  if {$unannotated($owner) > 0} {
    fail "$owner has $unannotated($owner) unannotated nets"
  }
}
if {[llength $failures]} {
  verdict
}

# Read the constraints with the clocks propagated, as the flow does after the tree
# In mission mode scan_en keeps the SDC's case analysis, which the flow lifts
# only for hold repair.
set ::clock_tree_built 1
read_sdc $::env(HSC_SDC)
progress "read $::env(HSC_SDC)"

# Hold the scan flops' SE pins high in shift mode, rather than the port
# With scan_en at 1, OpenSTA disables the ICG cells' unconditional CLK to
# GCLK arc, and every register behind a clock gate loses its clock. The
# gates' SE pins are left free, which keeps their clock arcs as a high SE
# keeps the gates open.
if {$mode eq "shift"} {
  set enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend enables $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
  puts "Flat timing: scan_en held high at [llength $enables] scan flop SE pins in place of the port"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# Measure the arrival at every register and the port budgets' references
# at_mean_arrival takes the mean over every register it can see, which in a
# flat session includes the tiles' registers.
set latencies [::clock_arrival::latencies]
set clocked {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set clocked $pin 1
  }
}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne "" && ![dict exists $clocked $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "Clocks: [dict size $clocked] register clock pins with an arrival, [llength $unclocked] without"
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers get no clock at their active edge, first [lindex $unclocked 0]"
}
foreach clock [lsort [dict keys $latencies]] {
  set all {}
  set own {}
  dict for {pin corners} [dict get $latencies $clock] {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend all $time
    if {[lindex [split [get_full_name $pin] /] 0] ni $tiles} {
      lappend own $time
    }
  }
  set line [format "Port budgets: %s mean arrival %.1f ps over %d registers, %.1f ps over the top's %d own" $clock \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all] \
    [expr {[llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : 0}] [llength $own]]
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set reference [lindex [split $key ,] 1]
    set arrival [dict get $latencies $clock $::clock_arrival::chosen($key)]
    append line [format ", reference %s at %.1f ps" $reference [expr {[lindex [dict values $arrival] 0] * 1e12}]]
  }
  puts $line
}
progress "measured the clock arrivals"

# Report setup and hold
# Setup is judged at the slow corner and hold at both.
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [open [file join $report_dir summary_$tag.txt] w]
set line [format "%-5s %-4s setup_wns %.1f  setup_tns %.1f  hold_wns %.1f  hold_tns %.1f" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary $line
puts "Timing: $line"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set line [format "%-5s %-4s clock %s" $mode $corner $clock]
  foreach side {max min} {
    set slacks [lmap path [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1] {
      get_property $path slack
    }]
    append line [format "  %s_wns %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]]
  }
  puts $summary $line
  puts "Timing: $line"
}
if {$corner eq "slow" && $setup_wns < 0} {
  fail [format "setup WNS %.1f ps at the %s corner" $setup_wns $corner]
}
if {$hold_wns < 0} {
  fail [format "hold WNS %.1f ps at the %s corner" $hold_wns $corner]
}
set paths [file join $report_dir paths_$tag.txt]
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $paths
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $paths
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $paths
progress "reported setup and hold in $paths"

# Report the worst paths across each tile's boundary
# Every path into a tile passes one of its input pins and every path out one
# of its output pins. clk is left out, since it carries no data.
proc worst_through {pins side} {
  set worst [list "" "" ""]
  foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {[lindex $worst 0] eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
set boundary [file join $report_dir boundary_$tag.txt]
set handle [open $boundary w]
close $handle
set inputs(all) {}
set outputs(all) {}
foreach tile $tiles {
  set inputs($tile) {}
  foreach pin [get_pins -filter "direction==input" $tile/*] {
    if {[get_name $pin] ne "clk"} {
      lappend inputs($tile) $pin
    }
  }
  set outputs($tile) [get_pins -filter "direction==output" $tile/*]
  lappend inputs(all) {*}$inputs($tile)
  lappend outputs(all) {*}$outputs($tile)
}
set worst {}
puts "Tile boundary, worst slack in ps:"
puts [format "  %-8s %-9s %9s %9s" tile direction setup hold]
foreach tile [concat $tiles all] {
  foreach direction {in out} pins [list $inputs($tile) $outputs($tile)] {
    set row {}
    foreach side {max min} {
      lassign [worst_through $pins $side] slack from to
      lappend row [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
      if {$tile eq "all" && $slack ne ""} {
        set label [expr {$direction eq "in" ? "top to tile" : "tile to top"}]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        lappend worst [format "Worst %s %s: %.1f ps from %s to %s" $label $check $slack $from $to]
        puts $summary [format "boundary %s %s %.1f %s %s" $direction $check $slack $from $to]
        report_checks -path_delay $side -through $pins -format full_clock_expanded \
          -fields {fanout capacitance slew} -digits 1 >> $boundary
      }
    }
    puts [format "  %-8s %-9s %9s %9s" $tile $direction {*}$row]
  }
}
puts [join $worst "\n"]
close $summary
progress "reported the boundary paths in $boundary"

# Compare the clock arrival on both sides of each tile boundary
if {$mode eq "func"} {
  source [file join $scripts_dir clock_levels.tcl]
  progress "compared the clock arrivals across the levels"
}

verdict
