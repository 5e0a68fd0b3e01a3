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
set ::clock_tree_built 1
read_constraints

# Legalize what a repair could not place
# A repair legalizes within 27 um of each new buffer, and fails (DPL-0036)
# where global routes run through full rows or beside a macro. The
# legalizer then runs again with a reach of 100 um, and the design is routed
# again, since the resizer's own routes stop in an inconsistent state there
# (EST-0104 in the next repair). Inside an incremental route the legalizer
# alone runs, and the incremental route that follows takes the moves.
proc repair_placed {command {reroute 1}} {
  if {![catch {uplevel 1 $command} message]} {
    return
  }
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "Repair: legalization failed ($message), legalizing again within 100 um"
  detailed_placement -max_displacement {100 100}
  if {$reroute && [grt::have_routes]} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
}

# Repair slew and capacitance on the placement estimate first
# With the fitted capacitance, repair after global route buffered the long
# spine nets one by one, each buffer rerouting its nets in the crowded
# spine, and failed to place a buffer after 40 minutes (run top-22). Here the estimate
# takes M4, the spine's main layer, at its fitted capacitance.
set_wire_rc -signal -layer M4
estimate_parasitics -placement
repair_placed {repair_design -slew_margin 20 -cap_margin 20}
report_worst_slack -max -digits 1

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

# Close the die margins beyond the tile rows
# The outer gcell rows straddle the tiles' far edges and the 1.08 um margin
# to the die edge, so they keep a few tracks that lead nowhere but around a
# tile. With the spine crowded, global route sent 81 spine nets through
# them, among them the phase broadcast of the east half at 400 um for a
# 250 um span, and repair then put wire buffers in the margin, where no row
# lies (DPL-0036 on top-21's tree database). Each strip spans one tile and
# reaches 2.5 um into it, where the tile blocks M2 to M6 already, since an
# adjustment skips gcells that a region only partly covers. The channels
# between the tiles stay open for the cells placed in them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set inward [expr {round(2.5 * $dbu)}]
set closed 0
foreach tile [macros_of $block $tile_master] {
  set box [$tile getBBox]
  set strips {}
  if {[$box yMin] <= [$core yMin]} {
    lappend strips [list [$box xMin] [$die yMin] [$box xMax] [expr {[$box yMin] + $inward}]]
  }
  if {[$box yMax] >= [$core yMax]} {
    lappend strips [list [$box xMin] [expr {[$box yMax] - $inward}] [$box xMax] [$die yMax]]
  }
  foreach strip $strips {
    set region [lmap value $strip {expr {double($value) / $dbu}}]
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr closed
  }
}
puts "Die margins closed to global route beyond $closed tiles"

# Take the tree's non-default rules off the clock nets
# The tree builder gives its root nets and the clock gates' outputs double
# spacing (35 nets). When overflow is left after the congestion rounds on a
# net under such a rule, the router takes the rule off that one net and runs
# all its rounds again: run top-27's first route was in its fourth set of 50
# rounds after 135 minutes, three nets off their rule, its overflow unknown.
# The clock nets are then routed at the signal rule, and the clock's slew
# and skew are judged on the extraction at sign-off.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Clock nets taken off their non-default rule: $ndr_nets"

# Finish the first route with its overflow, if any
# With the placement repair's 384 buffers, 50 rounds left 265 overflows in
# 71 gcells, all on four nets into the ring SRAM's address pins beside the
# north-east tile's corner (run top-23). Repair reroutes those nets again
# and the last incremental route reports what remains.
# Layer assignment weighs each net's resistance against its slack and lifts
# critical nets to the upper layers (M7 demand 35,626 against 20,802). On
# top-27's tree database the first route read -391.1 ps, and -35.6 ps of
# hold, against -492.7 ps and -65.8 ps without it, at 530 overflows against
# 545. Holding the clock to M6 and M7 instead, the layers of the tree's
# estimate, read -463.0 ps with 936 overflows, most on M6 and M7, and left
# the trackers' clock spread at 154.3 ps against 124.6 ps (run top-28).
global_route -congestion_iterations 50 -verbose -allow_congestion -resistance_aware \
  -congestion_report_file [file join $report_dir congestion_route.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_groups $block [file join $report_dir clock_groups_route.txt]

# Repair with the routes' parasitics
# The routed top read about 100 ps worse in setup, 15 ps worse in hold and
# had 315 slew misses against this estimate (run top-06), since detailed
# routes in the spine detour around its crowded rows. Repair here keeps
# margins for that, and the ECO stage takes what is left of setup. With
# 20 ps of hold margin, repair met 2,330 endpoints and legalized after every
# few dozen buffers, 4.5 minutes a round (run top-08), so hold keeps 15 ps.
repair_placed {repair_design -slew_margin 20 -cap_margin 20}
repair_placed {repair_timing -setup -setup_margin 40 -repair_tns 100}

# Repair the slew that setup repair left
# Setup repair removed buffers from the residual broadcast, whose inverter
# then drove all eight tiles, 88.5 fF with a slew of 1,356 ps (run top-11).
repair_placed {repair_design -slew_margin 20 -cap_margin 20}
repair_placed {repair_timing -hold -hold_margin 15 -repair_tns 100}

# Route the repairs, still allowing congestion
# Each global_route call sets the congestion rule afresh, and without the
# flag the last incremental route stopped on the first route's overflow
# (GRT-0116, run top-25). What remains is counted below, and detailed
# routing starts only from a route without overflow.
global_route -start_incremental -allow_congestion
repair_placed {detailed_placement} 0
set congestion_report [file join $report_dir congestion_route_repair.rpt]
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set overflow_gcells 0
if {[file exists $congestion_report]} {
  set overflow_gcells [regexp -all -line {^violation type:} [exec cat $congestion_report]]
}
puts "Global route: $overflow_gcells overflowing gcells after repair"
check_placement -verbose
estimate_parasitics -global_routing

# Report timing at global route, both corners
set timing [file join $report_dir timing_grt.txt]
set handle [open $timing w]
foreach corner $flow_corners {
  puts $handle [format "%-6s setup_wns %.1f  setup_tns %.1f  hold_wns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts $handle "overflowing_gcells $overflow_gcells"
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
