# Tile global placement
source [file dirname [file normalize [info script]]]/../common/openroad.tcl

set scripts_dir [file normalize [file dirname [info script]]/../../scripts]
set report_dir $::env(HSC_REPORTS)

read_stage $::env(HSC_IN)
read_constraints
set_design_rules M6
set block [ord::get_db_block]

# Fix the bit-slice registers
source $scripts_dir/bitslice_place.tcl
bitslice_place $block

# Place the rest, timing driven
# The placer's own repairs only steer it and are not kept, so that
# utilization is measured on the netlist as synthesized.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(HSC_DENSITY)

# Stitch the scan chains
source $scripts_dir/scan_stitch.tcl

# Measure utilization before any repair
set ::env(HSC_UTILIZATION_REPORT) [file join $report_dir utilization_gpl.txt]
source $scripts_dir/utilization.tcl

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage $::env(HSC_OUT)
