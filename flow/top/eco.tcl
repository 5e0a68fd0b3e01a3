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

# Report timing after the swaps at both corners
set timing [file join $report_dir timing_eco.txt]
set handle [open $timing w]
foreach corner $flow_corners {
  puts $handle [format "%-6s setup_wns %.1f  setup_tns %.1f  hold_wns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 >> $timing
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $timing
puts [exec head -n 20 $timing]

# Check that the layout is unchanged and write the swaps
set swaps [layout_swaps $block $before]
write_swapped_copy $::env(HSC_IN) $swaps $::env(HSC_OUT)
