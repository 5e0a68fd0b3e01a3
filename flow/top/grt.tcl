# Top global routing
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl

set scripts_dir [file normalize [file dirname [info script]]/../../scripts]
set report_dir $::env(HSC_REPORTS)
source $scripts_dir/clock_gates.tcl
source $scripts_dir/clock_groups.tcl

read_libraries
read_macro_libraries
read_db $::env(HSC_IN)
set_design_rules $top_signal_layer
set_top_layer_rc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Route globally on M2 to M7, clocks from M4
# With clocks held to M6 and M7, top-13's tree database read -649.0 ps
# before repair against -148.2 ps from M4, after 24 congestion rounds
# against 10, since the clock took the spine's M6 tracks and signals into
# the tiles went round the tile rows.
# With the common 25% capacity reserve the spine had not cleared its
# overflow after 26 congestion iterations (35 minutes), and with 12% the
# tree database of top-15 took 28 rounds, sending short spine nets on
# detours of up to 16 times their bounding box (-1,216.8 ps before repair).
# The signal layers are 23% used overall and the spine's M4 is the layer
# that overflows, so 5% is reserved from M4 up: 6 rounds, 577,986 um,
# -169.0 ps with 5% on every layer. With 5% on M2 and M3 too, detailed
# routing of top-16 still had 41 violations on the pin-access layers after
# round 14, where top-13 with 12% had none after round 9, so M2 and M3 keep
# 12% (10 rounds, -142.1 ps on top-16's tree database).
set_global_routing_layer_adjustment M2-$top_signal_layer 0.05
set_global_routing_layer_adjustment M2-M3 0.12
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $report_dir congestion_route.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair with the routes' parasitics
# The routed top read about 100 ps worse in setup, 15 ps worse in hold and
# had 315 slew misses against this estimate (run top-06), since detailed
# routes in the spine detour around its crowded rows. Repair here keeps
# margins for that, and the ECO stage takes what is left of setup. With
# 20 ps of hold margin, repair met 2,330 endpoints and legalized after every
# few dozen buffers, 4.5 minutes a round (run top-08), so hold keeps 15 ps.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 40 -repair_tns 100

# Repair the slew that setup repair left
# Setup repair removed buffers from the residual broadcast, whose inverter
# then drove all eight tiles, 88.5 fF with a slew of 1,356 ps (run top-11).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 15 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_route_repair.rpt]
check_placement -verbose
estimate_parasitics -global_routing

# Report timing at global route, both corners
set timing [file join $report_dir timing_grt.txt]
set handle [open $timing w]
foreach corner $flow_corners {
  puts $handle [format "%-6s setup_wns %.1f  setup_tns %.1f  hold_wns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 >> $timing
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec head -n 30 $timing]

# Keep the estimate for comparison with the extraction after routing
# Global route read -4.8 ps and the routed top -167.7 ps (run top-19). The
# estimated parasitics and the worst paths at this stage are compared net by
# net with the final SPEF by scripts/rc_correlation.py.
estimate_parasitics -global_routing -spef_file [file join $report_dir grt_estimate.spef]
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins nets} -digits 1 > [file join $report_dir paths_grt.txt]
report_clock_groups $block [file join $report_dir clock_groups_grt.txt]
puts [exec cat [file join $report_dir clock_groups_grt.txt]]

# Keep the global routes for the resizer of the ECO stage
# The resizer builds its wire trees from global routes, which a routed
# database does not hold (RSZ-0074 on top-19's routed top).
write_global_route_segments [file rootname $::env(HSC_OUT)].segments

write_stage $::env(HSC_OUT)
