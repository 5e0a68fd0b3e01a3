# Top resizing ECO on the routed database
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl
source [file dirname [file normalize [info script]]]/../../scripts/routed_eco.tcl

set report_dir $::env(HSC_REPORTS)

read_libraries
read_macro_libraries
read_db $::env(HSC_IN)
set_design_rules $top_signal_layer
set_top_layer_rc
set block [ord::get_db_block]

# Time the routed top with its extracted parasitics
# The parasitics must come from another session. Extraction here would drop
# the router's patches from the wires that this stage writes.
foreach corner $flow_corners {
  read_spef -corner $corner $::env(HSC_SPEF)
}
set ::clock_tree_built 1
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Resize, buffer and route again
set margin 10.0
if {[info exists ::env(HSC_ECO_MARGIN)]} {
  set margin $::env(HSC_ECO_MARGIN)
}
set markers [resize_routed $block $margin $report_dir]

# List the worst endpoints as the resizer estimated them
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 \
  > [file join $report_dir timing_eco_resize.txt]

# Keep a failed routing aside, since make removes a failed stage's output
if {$markers} {
  write_db [file rootname $::env(HSC_OUT)]_drc.odb
  error "the ECO left $markers routing violations"
}
write_stage $::env(HSC_OUT)
