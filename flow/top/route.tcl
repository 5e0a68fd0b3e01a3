# Top detailed routing
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl

set report_dir $::env(HSC_REPORTS)

# Read the globally routed database, guides included
read_libraries
read_macro_libraries
read_db $::env(HSC_IN)
set_design_rules $top_signal_layer
if {![grt::have_routes]} {
  error "no global routes in $::env(HSC_IN)"
}

# Fill every row, in both flavours
set fillers {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Count the router's markers and the signal nets in them
proc read_markers {drc_report} {
  set markers 0
  set nets {}
  if {![file exists $drc_report]} {
    error "the router wrote no report at $drc_report"
  }
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $handle
  return [list $markers [lsort -unique $nets]]
}

# Route in detail, nothing over M7
# Top-16 and top-17 spent 20 to 30 minutes a round from round 11 on one
# crowded window without clearing their last 30 markers, where top-13 was
# clean after round 9. The rounds are bounded, and the nets left in
# markers are then routed again from their guides.
set drc_report [file join $report_dir route_drc.rpt]
file delete $drc_report
detailed_route -verbose 1 -droute_end_iter 11 \
  -output_drc $drc_report \
  -output_maze [file join $report_dir route_maze.log]
lassign [read_markers $drc_report] markers nets
puts "router_violations $markers after the main rounds"
if {$markers} {
  write_db [file rootname $::env(HSC_OUT)]_drc.odb
}

# Reroute the nets in markers
# Each pass takes up the wires of the signal nets in the markers, so that
# the router starts them again from their guides with the rest in place.
set block [ord::get_db_block]
for {set pass 1} {$markers && $pass <= 3} {incr pass} {
  set taken 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  puts "reroute pass $pass: $taken nets taken up"
  file delete $drc_report
  detailed_route -verbose 1 -droute_end_iter 10 -output_drc $drc_report
  lassign [read_markers $drc_report] markers nets
  puts "router_violations $markers after reroute pass $pass"
}

# Check antennas and opens
check_antennas -report_file [file join $report_dir route_antennas.txt]
if {![design_is_routed -verbose]} {
  error "the top has unrouted nets"
}
puts "router_violations $markers"

# Keep a failed routing aside, since make removes a failed stage's output
if {$markers} {
  write_db [file rootname $::env(HSC_OUT)]_drc.odb
  error "detailed routing left $markers violations, see $drc_report"
}
write_stage $::env(HSC_OUT)
