# Timing views against the layout
source [file dirname [file normalize [info script]]]/../flow/top/settings.tcl
set script [file normalize [info script]]

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set role [setting HSC_VIEWS_ROLE driver]
set threads [setting THREADS 2]
set started [clock seconds]

proc progress {message} {
  global started
  puts [format "Views check: %s (%d s)" $message [expr {[clock seconds] - $started}]]
  flush stdout
}

# Port conditions of sign-off, from [[timing.port]] in signoff/*.toml
# The clock pins keep a sharp edge, as the hand-off SDC has them.
set port_driver_cell BUFx2_ASAP7_75t_L
set port_load 10

# ---- Timing sessions ----

# Corner of a view file: ss, ff or tt
proc view_tag {corner} {
  global corner_tag
  return [string tolower $corner_tag($corner)]
}

proc read_cell_libraries {corner} {
  global primary_vt other_vts corner_tag
  foreach vt [concat $primary_vt $other_vts] {
    foreach lib [liberty_files $vt $corner_tag($corner)] {
      read_liberty $lib
    }
  }
}

# Clock of each clock source port
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      dict set ports [get_full_name $pin] [get_name $clock]
    }
  }
  return $ports
}

# Zero delays at the ports against every clock, with the sign-off's drivers
# and loads on request
proc constrain_ports {signoff} {
  global port_driver_cell port_load
  set clocks [clock_ports]
  set inputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && ![dict exists $clocks $name]} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction == output" *]
  if {$signoff} {
    set_driving_cell -lib_cell $port_driver_cell -pin Y $inputs
    set_load $port_load $outputs
  }
  set first 1
  foreach clock [all_clocks] {
    set add [expr {$first ? {} : {-add_delay}}]
    set_input_delay 0 -clock $clock {*}$add $inputs
    set_output_delay 0 -clock $clock {*}$add $outputs
    set first 0
  }
  return [list $inputs $outputs]
}

# Worst path ends from or to a port, one per clock group
# Read each search's path ends before the next search, which frees them.
proc port_ends {side edge direction port} {
  set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  return [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
}

# Figures at the ports, in ps
# With zero delays at the ports against the clock edge at the clock pin,
# setup is the capture period less the slack, hold the negated slack, and
# clock-to-output the arrival at the output.
proc write_figures {channel tag inputs outputs} {
  set count 0
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {side kind} {max setup min hold} {
        foreach end [port_ends $side $edge input $port] {
          if {![$end is_check]} {
            continue
          }
          set clock [$end target_clk]
          set slack [expr {[$end slack] * 1e12}]
          set value [expr {$kind eq "setup" ? [$clock period] * 1e12 - $slack : -$slack}]
          puts $channel [format "figure\t%s\t%s\t%s\t%s\t%s\t%.3f\t%s" $tag $kind $name $edge [get_name $clock] $value \
            [get_full_name [$end pin]]]
          incr count
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {side kind} {max co_max min co_min} {
        foreach end [port_ends $side $edge output $port] {
          set clock [$end target_clk]
          set value [expr {[$end data_arrival_time] * 1e12}]
          puts $channel [format "figure\t%s\t%s\t%s\t%s\t%s\t%.3f\t%s" $tag $kind $name $edge [get_name $clock] $value \
            [get_full_name [get_property $end startpoint]]]
          incr count
        }
      }
    }
  }
  return $count
}

# Time the ports bare, then as sign-off does
# The bare pass has no derates, drivers or loads, which are the conditions
# that write_timing_model works in, since it leaves the SDC's derates out. The
# sign-off pass reads the SDC again, with its derates, and adds the sign-off's
# port drivers and loads.
proc time_ports {} {
  set channel [open $::env(HSC_VIEWS_FIGURES).partial w]
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output}} {
      puts $channel "port\t[get_full_name $port]\t$direction"
    }
  }
  unset_timing_derate
  lassign [constrain_ports 0] inputs outputs
  set count [write_figures $channel bare $inputs $outputs]
  progress "timed $count figures bare"
  read_sdc $::env(HSC_VIEWS_SDC)
  lassign [constrain_ports 1] inputs outputs
  set count [write_figures $channel signoff $inputs $outputs]
  progress "timed $count figures as sign-off, [llength $inputs] inputs and [llength $outputs] outputs"
  close $channel
  file rename -force $::env(HSC_VIEWS_FIGURES).partial $::env(HSC_VIEWS_FIGURES)
}

if {$role eq "layout"} {
  set corner $::env(HSC_VIEWS_CORNER)
  set level $::env(HSC_VIEWS_LEVEL)
  suppress_msg 1212
  read_cell_libraries $corner
  if {$level ne $tile_master} {
    foreach lib $sram_libs {
      read_liberty $lib
    }
    read_liberty $::env(HSC_VIEWS_TILE_LIB)
  }
  read_verilog $::env(HSC_VIEWS_NETLIST)
  link_design $level
  read_spef $::env(HSC_VIEWS_SPEF)
  read_sdc $::env(HSC_VIEWS_SDC)
  progress "$level layout linked with its parasitics at $corner"
  time_ports
  exit 0
}

if {$role eq "view"} {
  set corner $::env(HSC_VIEWS_CORNER)
  set level $::env(HSC_VIEWS_LEVEL)
  suppress_msg 1212
  read_cell_libraries $corner
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_liberty $::env(HSC_VIEWS_LIB)
  set cell [sta::find_liberty_cell $level]
  if {$cell eq "NULL" || $cell eq ""} {
    error "$::env(HSC_VIEWS_LIB) has no cell $level"
  }

  # Wrap the view's cell in a netlist with the same ports
  set declarations {}
  set connections {}
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [$port bus_name]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      error "port $name of $level has direction $direction"
    }
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set name [$port name]
      lappend declarations "  $direction \[[lindex $bits 0]:[lindex $bits end]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend names $name
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper [file rootname $::env(HSC_VIEWS_FIGURES)]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module views_wrapper ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $level u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  read_verilog $wrapper
  link_design views_wrapper
  read_sdc $::env(HSC_VIEWS_SDC)
  progress "[file tail $::env(HSC_VIEWS_LIB)] wrapped with [llength $names] ports"
  time_ports
  exit 0
}

# ---- Driver ----

# Allow 3 ps between view and layout
# The view's rounding and table interpolation stay far below that, and an
# error beyond it would take over a third of the 8 ps of hold uncertainty
# that the level above adds at the boundary.
set tolerance [setting HSC_VIEWS_TOLERANCE 3.0]
set out_dir [file normalize [setting HSC_VIEWS_OUT build/views_check]]
set level_dirs [dict create \
  hsc_tile [file normalize [setting HSC_TILE_DIR build/hsc_tile]] \
  hsc_top [file normalize [setting HSC_TOP_DIR build/hsc_top]]]
set levels [setting HSC_VIEWS_LEVELS {hsc_tile hsc_top}]
set failures {}
file mkdir $out_dir

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc corners_of {level} {
  global tile_master
  set corners [expr {$level eq $tile_master ? {slow fast typical} : {slow fast}}]
  if {[info exists ::env(HSC_VIEWS_CORNERS)]} {
    set corners [lmap corner $corners {expr {$corner in $::env(HSC_VIEWS_CORNERS) ? $corner : [continue]}}]
  }
  return $corners
}

proc view_path {level corner} {
  global level_dirs
  set name HSC_VIEWS_LIB_[string toupper [view_tag $corner]]
  if {[info exists ::env($name)] && [string match ${level}_* [file tail $::env($name)]]} {
    return [file normalize $::env($name)]
  }
  return [file join [dict get $level_dirs $level] ${level}_[view_tag $corner].lib]
}

# Run one timing session in a child sta, echoing its progress
proc session {name settings} {
  global script out_dir threads
  set log [file join $out_dir $name.log]
  foreach {key value} $settings {
    set ::env($key) $value
  }
  set child [open "|sta -no_init -no_splash -threads $threads -exit $script 2>@1" r]
  foreach {key value} $settings {
    unset ::env($key)
  }
  set channel [open $log w]
  while {[gets $child line] >= 0} {
    puts $channel $line
    if {[string match "Views check:*" $line]} {
      puts "  $name: [string range $line 13 end]"
    }
  }
  close $channel
  if {[catch {close $child} message]} {
    foreach line [split [exec tail -n 5 $log] "\n"] {
      puts "  $name: $line"
    }
    return 0
  }
  return 1
}

# Read a figures file into a dict, or fail on a line it cannot parse
proc read_figures {path} {
  set figures {}
  set ports {}
  set channel [open $path r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      port {
        if {[llength $fields] != 3} {
          error "$path:$number: cannot parse '$line'"
        }
        dict set ports [lindex $fields 1] [lindex $fields 2]
      }
      figure {
        lassign $fields - tag kind port edge clock value where
        if {[llength $fields] != 8 || ![string is double -strict $value]} {
          error "$path:$number: cannot parse '$line'"
        }
        dict set figures $tag [list $kind $port $edge $clock] [list $value $where]
      }
      default {
        error "$path:$number: cannot parse '$line'"
      }
    }
  }
  close $channel
  return [list $ports $figures]
}

# Compare one view with its layout; the worst differences come back by kind
# Every figure beyond the tolerance goes to the report, worst first, and the
# first twenty of them to the log.
proc compare {label layout view tag judge report} {
  global tolerance
  lassign $layout layout_ports layout_figures
  lassign $view view_ports view_figures
  set worst {}
  set layout_set [expr {[dict exists $layout_figures $tag] ? [dict get $layout_figures $tag] : {}}]
  set view_set [expr {[dict exists $view_figures $tag] ? [dict get $view_figures $tag] : {}}]
  if {$judge} {
    dict for {port direction} $layout_ports {
      if {![dict exists $view_ports $port]} {
        fail "$label: port $port is missing from the view"
      } elseif {[dict get $view_ports $port] ne $direction} {
        fail "$label: port $port is an [dict get $view_ports $port] in the view and an $direction in the layout"
      }
    }
    # write_timing_model gives the supply pins as plain inputs, which the
    # netlist does not have
    dict for {port direction} $view_ports {
      if {$port in {VDD VSS} && $direction eq "input"} {
        puts "Note: $label: the view gives the supply pin $port as a signal input"
      } elseif {![dict exists $layout_ports $port]} {
        fail "$label: the view has a port $port that the layout lacks"
      }
    }
    foreach kind {setup hold co_max co_min} {
      if {![llength [lsearch -all -index 0 [dict keys $layout_set] $kind]]} {
        fail "$label: the layout gives no $kind figure"
      }
    }
  }
  set over {}
  dict for {key entry} $layout_set {
    lassign $key kind port edge clock
    lassign $entry value where
    if {![dict exists $view_set $key]} {
      if {$judge} {
        fail "$label: the view has no $kind arc for $port ($edge, $clock), which the layout times at [format %.1f $value] ps through $where"
      }
      continue
    }
    set view_value [lindex [dict get $view_set $key] 0]
    set difference [expr {$view_value - $value}]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $port $edge]
    }
    if {abs($difference) > $tolerance} {
      lappend over [list $difference [format "%s of %s (%s, %s) is %.1f ps in the view against %.1f ps in the layout, %+.1f ps" \
        $kind $port $edge $clock $view_value $value $difference]]
    }
  }
  set over [lsort -real -decreasing -index 0 [lmap item $over {list [expr {abs([lindex $item 0])}] [lindex $item 1]}]]
  set channel [open $report w]
  foreach item $over {
    puts $channel [lindex $item 1]
  }
  close $channel
  if {$judge} {
    foreach item [lrange $over 0 19] {
      fail "$label: [lindex $item 1]"
    }
    if {[llength $over] > 20} {
      fail "$label: [expr {[llength $over] - 20}] more figures beyond $tolerance ps, all in $report"
    }
    dict for {key entry} $view_set {
      if {![dict exists $layout_set $key]} {
        lassign $key kind port edge clock
        fail "$label: the view has a $kind arc for $port ($edge, $clock) that the layout does not time"
      }
    }
  }
  return $worst
}

proc show_worst {label tag worst} {
  foreach kind {setup hold co_max co_min} {
    if {[dict exists $worst $kind]} {
      lassign [dict get $worst $kind] difference port edge
      puts [format "  %-22s %-7s %-7s %+8.2f ps  %s (%s)" $label $tag $kind $difference $port $edge]
    }
  }
}

# ---- Self-test ----

# Run the check on one broken copy of the tile's slow view
# It must fail, and one of its FAIL lines must match the expected reason.
proc broken_case {name view expected} {
  global script out_dir tile_master
  set folder [file join $out_dir selftest $name]
  set settings [list HSC_VIEWS_ROLE driver HSC_VIEWS_LEVELS $tile_master HSC_VIEWS_CORNERS slow \
    HSC_VIEWS_LIB_SS $view HSC_VIEWS_OUT $folder]
  foreach {key value} $settings {
    set ::env($key) $value
  }
  set child [open "|sta -no_init -no_splash -exit $script 2>@1" r]
  foreach {key value} $settings {
    unset ::env($key)
  }
  file mkdir $folder
  set log [open [file join $folder check.log] w]
  set matched 0
  while {[gets $child line] >= 0} {
    puts $log $line
    if {[string match "FAIL*" $line]} {
      puts "  $name: $line"
      if {[regexp -- $expected $line]} {
        set matched 1
      }
    }
  }
  close $log
  set failed [catch {close $child}]
  if {$failed && $matched} {
    progress "selftest $name: failed as expected"
    return 1
  }
  puts "FAIL selftest $name: the check [expr {$failed ? {failed for another reason} : {passed}}], expected '$expected'"
  return 0
}

if {$role eq "selftest"} {
  set source [view_path $tile_master slow]
  if {![file isfile $source]} {
    puts "FAIL selftest: missing $source"
    exit 1
  }
  set channel [open $source r]
  set text [read $channel]
  close $channel
  set folder [file join $out_dir selftest]
  file mkdir $folder

  # Find the first input pin with a setup arc, and a scalar input
  set arc_pin ""
  set scalar_pin ""
  foreach {match name} [regexp -all -inline {pin\("([^"]+)"\)} $text] {
    set start [string first $match $text]
    set next [string first "pin(" $text [expr {$start + 1}]]
    set next [expr {$next < 0 ? [string length $text] : $next}]
    set setup [string first "timing_type : setup_rising;" $text $start]
    if {$arc_pin eq "" && $setup > 0 && $setup < $next} {
      set arc_pin $name
      set arc_at $setup
    }
    set block [string range $text $start $next]
    if {$scalar_pin eq "" && ![string match {*\[*} $name] && [string match "*direction : input;*" $block]
        && ![string match "*clock : true;*" $block]} {
      set scalar_pin $name
    }
  }
  if {$arc_pin eq "" || $scalar_pin eq ""} {
    puts "FAIL selftest: $source has no input pin with a setup arc, or no scalar input"
    exit 1
  }

  # Add 50 ps to that pin's rising setup
  regexp -indices -start $arc_at {values\("([-0-9.eE+]+)"\)} $text -> span
  set value [string range $text {*}$span]
  set edited [string replace $text {*}$span [format %.5f [expr {$value + 50}]]]
  file mkdir [file join $folder arc_view]
  set channel [open [file join $folder arc_view ${tile_master}_ss.lib] w]
  puts -nonewline $channel $edited
  close $channel
  progress [format "selftest: setup of %s moved from %.3f to %.3f ps" $arc_pin $value [expr {$value + 50}]]

  # Rename the scalar input
  file mkdir [file join $folder port_view]
  set channel [open [file join $folder port_view ${tile_master}_ss.lib] w]
  puts -nonewline $channel [string map [list "pin(\"$scalar_pin\")" "pin(\"${scalar_pin}_renamed\")"] $text]
  close $channel

  # Cut the file in half
  file mkdir [file join $folder cut_view]
  set channel [open [file join $folder cut_view ${tile_master}_ss.lib] w]
  puts -nonewline $channel [string range $text 0 [expr {[string length $text] / 2}]]
  close $channel

  set passed 0
  incr passed [broken_case arc [file join $folder arc_view ${tile_master}_ss.lib] \
    "setup of [string map {[ \\[ ] \\]} $arc_pin] \\(rise, clk\\) is .* \\+\[0-9.\]+ ps"]
  incr passed [broken_case port [file join $folder port_view ${tile_master}_ss.lib] \
    "port $scalar_pin is missing from the view"]
  incr passed [broken_case cut [file join $folder cut_view ${tile_master}_ss.lib] "the view session failed"]
  incr passed [broken_case missing [file join $folder missing_view ${tile_master}_ss.lib] "missing .*missing_view"]
  if {$passed != 4} {
    puts "FAIL selftest: [expr {4 - $passed}] of 4 broken views were not caught"
    exit 1
  }
  puts "PASS selftest: every broken view failed the check with its own reason"
  exit 0
}

puts "Views check of [join $levels {, }], tolerance $tolerance ps, work folder $out_dir"
foreach level $levels {
  if {![dict exists $level_dirs $level]} {
    fail "unknown level $level"
    continue
  }
  set dir [dict get $level_dirs $level]
  set sdc [file normalize constraints/${level}_views.sdc]
  set netlist [file join $dir final.v]
  set spef [file join $dir final.spef]
  set inputs [list $sdc $netlist $spef]
  foreach corner [corners_of $level] {
    lappend inputs [view_path $level $corner]
  }
  set missing 0
  foreach path $inputs {
    if {![file isfile $path]} {
      fail "$level: missing $path"
      incr missing
    }
  }
  if {$missing} {
    continue
  }

  foreach corner [corners_of $level] {
    set label "$level [view_tag $corner]"
    set lib [view_path $level $corner]
    progress "$label: [file tail $lib] of [clock format [file mtime $lib] -format {%Y-%m-%d %H:%M}]"
    set common [list HSC_VIEWS_LEVEL $level HSC_VIEWS_CORNER $corner HSC_VIEWS_SDC $sdc]
    if {$level ne $tile_master} {
      set tile_lib [view_path $tile_master $corner]
      if {![file isfile $tile_lib]} {
        fail "$label: the top's layout needs the tile view $tile_lib"
        continue
      }
      lappend common HSC_VIEWS_TILE_LIB $tile_lib
    }

    # Time the layout, then the view in its wrapper
    set layout_figures [file join $out_dir ${level}_[view_tag $corner]_layout.tsv]
    set view_figures [file join $out_dir ${level}_[view_tag $corner]_view.tsv]
    file delete $layout_figures $view_figures
    set ran_layout [session ${level}_[view_tag $corner]_layout [concat $common \
      [list HSC_VIEWS_ROLE layout HSC_VIEWS_NETLIST $netlist HSC_VIEWS_SPEF $spef HSC_VIEWS_FIGURES $layout_figures]]]
    set ran_view [session ${level}_[view_tag $corner]_view [concat $common \
      [list HSC_VIEWS_ROLE view HSC_VIEWS_LIB $lib HSC_VIEWS_FIGURES $view_figures]]]
    if {!$ran_layout} {
      fail "$label: the layout session failed, log in [file join $out_dir ${level}_[view_tag $corner]_layout.log]"
    }
    if {!$ran_view} {
      fail "$label: the view session failed, log in [file join $out_dir ${level}_[view_tag $corner]_view.log]"
    }
    if {!$ran_layout || !$ran_view} {
      continue
    }

    # Compare with the derates, as sign-off times the layout
    if {[catch {read_figures $layout_figures} layout]} {
      fail "$label: $layout"
      continue
    }
    if {[catch {read_figures $view_figures} view]} {
      fail "$label: $view"
      continue
    }
    set before [llength $failures]
    set stem [file join $out_dir ${level}_[view_tag $corner]]
    set worst [compare $label $layout $view signoff 1 ${stem}_signoff.txt]
    set bare [compare $label $layout $view bare 0 ${stem}_bare.txt]
    puts "  worst differences, view less layout:"
    show_worst $label signoff $worst
    show_worst $label bare $bare
    set count [llength [dict keys [dict get [lindex $layout 1] signoff]]]
    if {[llength $failures] == $before} {
      progress "$label: PASS, $count figures within $tolerance ps"
    } else {
      progress "$label: FAIL, [expr {[llength $failures] - $before}] findings over $count figures"
    }
  }
}

if {[llength $failures]} {
  puts "FAIL views check: [llength $failures] findings"
  exit 1
}
puts "PASS views check"
exit 0
