# Tile resizing ECO on the routed database
source [file dirname [file normalize [info script]]]/../../flow/common/openroad.tcl
source [file dirname [file normalize [info script]]]/../../scripts/routed_eco.tcl

read_stage $::env(HSC_IN)
set_design_rules M6
set block [ord::get_db_block]

# Time the routed tile with parasitics extracted in another session
foreach corner $flow_corners {
  read_spef -corner $corner $::env(HSC_SPEF)
}
set ::clock_tree_built 1
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Resize, buffer and route again
set markers [resize_routed $block $::env(HSC_ECO_MARGIN) $::env(HSC_REPORTS)]
if {$markers} {
  write_db [file rootname $::env(HSC_OUT)]_drc.odb
  error "the ECO left $markers routing violations"
}
write_stage $::env(HSC_OUT)
