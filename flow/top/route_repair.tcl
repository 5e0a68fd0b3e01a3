# Top routing repair
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl

set report_dir $::env(HSC_REPORTS)

# Read the database of the main rounds, markers included
read_libraries
read_macro_libraries
read_db $::env(HSC_IN)
set_design_rules $top_signal_layer
set block [ord::get_db_block]

# Count the markers that the main rounds left
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
puts "router_violations $markers after the main rounds"

# Route again over the kept wires
# The router's rounds for stuck markers, which work in larger windows, come
# only after rounds without progress, and the main rounds stop before them.
# A new run keeps every wire and starts its rounds again on the markers.
set drc_report [file join $report_dir route_drc.rpt]
if {$markers} {
  file delete $drc_report
  detailed_route -verbose 1 -droute_end_iter 16 -output_drc $drc_report
  if {![file exists $drc_report]} {
    error "the router wrote no report at $drc_report"
  }
  set handle [open $drc_report]
  set markers [llength [regexp -all -line -inline {^\s*violation type:} [read $handle]]]
  close $handle
  puts "router_violations $markers after the repair rounds"
}

# Check antennas and opens
check_antennas -report_file [file join $report_dir route_antennas.txt]
if {![design_is_routed -verbose]} {
  error "the top has unrouted nets"
}
puts "router_violations $markers"
if {$markers} {
  write_db [file rootname $::env(HSC_OUT)]_drc.odb
  error "detailed routing left $markers violations, see $drc_report"
}
write_stage $::env(HSC_OUT)
