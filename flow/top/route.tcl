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
# Top-16 and top-17 spent 20 to 30 minutes a round from round 11 on one
# crowded window without clearing their last 30 markers, where top-13 was
# clean after round 9. The main rounds are bounded, and the repair stage
# goes on from this database.
set drc_report [file join $report_dir route_drc_main.rpt]
file delete $drc_report
detailed_route -verbose 1 -droute_end_iter 11 \
  -output_drc $drc_report \
  -output_maze [file join $report_dir route_maze.log]
if {![file exists $drc_report]} {
  error "the router wrote no report at $drc_report"
}
set handle [open $drc_report]
set markers [llength [regexp -all -line -inline {^\s*violation type:} [read $handle]]]
close $handle
puts "router_violations $markers after the main rounds"
write_stage $::env(HSC_OUT)
