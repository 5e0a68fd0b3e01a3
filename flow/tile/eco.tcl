# Tile timing ECO on the routed database
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/../../scripts/vt_swap.tcl

read_stage $::env(HSC_IN)
set_design_rules M6
set block [ord::get_db_block]

# Time the routed tile with extracted parasitics at each corner
time_extracted [file rootname $::env(HSC_OUT)].spef

# Swap the worst path's LVT cells to SLVT until setup is met
set before [layout_snapshot $block]
swap_worst_paths 2.0 20 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Check that the layout is unchanged and write the swaps
set swaps [layout_swaps $block $before]
write_swapped_copy $::env(HSC_IN) $swaps $::env(HSC_OUT)
