# Top timing ECO on the routed database
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl
source [file dirname [file normalize [info script]]]/../../scripts/vt_swap.tcl

set report_dir $::env(HSC_REPORTS)

read_libraries
read_macro_libraries
read_db $::env(HSC_IN)
set_design_rules $top_signal_layer
set block [ord::get_db_block]

# Time the routed top with extracted parasitics at each corner
time_extracted [file rootname $::env(HSC_OUT)].spef
report_tns -digits 1

# Swap the LVT cells of every failing setup path to SLVT
# Detailed routes in the spine run longer than their global estimates, so
# the routed top reads worse than at global route. Up to 400 endpoints are
# taken a round, with 3 ps of margin.
set before [layout_snapshot $block]
swap_worst_paths 3.0 12 400
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Swap the drivers of pins over their slew limit
# Top-13's routed top had 27 pins over the 320 ps limit at SS, worst 386 ps
# at the far end of long spine nets. Swapping their LVT drivers left 10 on
# that database, all behind SLVT drivers already.
swap_slew_drivers 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators > [file join $report_dir slew_eco.txt]

# List the worst endpoints after the swaps
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 \
  > [file join $report_dir timing_eco.txt]

# Check that the layout is unchanged and write the swaps
set swaps [layout_swaps $block $before]
write_swapped_copy $::env(HSC_IN) $swaps $::env(HSC_OUT)
