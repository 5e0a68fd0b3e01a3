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

# Route in detail, nothing over M7
detailed_route -verbose 1 \
  -output_drc [file join $report_dir route_drc.rpt] \
  -output_maze [file join $report_dir route_maze.log]

# Check antennas and opens
check_antennas -report_file [file join $report_dir route_antennas.txt]
if {![design_is_routed -verbose]} {
  error "the top has unrouted nets"
}

# Count the router's violations
set markers 0
set drc_report [file join $report_dir route_drc.rpt]
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
puts "router_violations $markers"

# Keep a failed routing aside, since make removes a failed stage's output
if {$markers} {
  write_db [file rootname $::env(HSC_OUT)]_drc.odb
  error "detailed routing left $markers violations, see $drc_report"
}
write_stage $::env(HSC_OUT)
