# Tile clock tree and repair
source [file dirname [file normalize [info script]]]/../common/openroad.tcl

set scripts_dir [file normalize [file dirname [info script]]/../../scripts]
set report_dir $::env(HSC_REPORTS)
source $scripts_dir/clock_gates.tcl

read_stage $::env(HSC_IN)
read_constraints
set_design_rules M6
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is the thin layers' figure. The
# tree is routed on M4 to M6, and M5 alone gives insertion close to routed.
set_wire_rc -clock -layer M5

# Build the tree from LVT buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built
# The port budgets then count from the registers' mean arrival, by
# a reference pin at every corner.
set ::clock_tree_built 1
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Move each clock gate to the tree level that lines up its registers
# The builder left the gated LMS, coefficient and spur registers about
# 125 ps ahead of the main tree, and the routed tile missed setup by 25 ps
# from the lane select into the LMS products (run tile-04).
set root [[$block findBTerm clk] getNet]
align_clock_gates $block $root $clock_buffers
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner and hold at both
# Hold gets 16 ps of margin, because the tile's hold reads 4 to 6 ps worse
# when the top is timed flat and detailed routing took 4 ps of a 10 ps
# margin in run tile-03.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 16 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Mend what legalization undid
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 16 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing and the tree at both corners
set timing [file join $report_dir timing_cts.txt]
set handle [open $timing w]
foreach corner $flow_corners {
  puts $handle [format "%-6s setup_wns %.1f  setup_tns %.1f  hold_wns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $handle
report_clock_skew -setup -digits 1 >> $timing
report_clock_skew -hold -digits 1 >> $timing
report_clock_latency -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 >> $timing
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $timing
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_cts -out_file [file join $report_dir cts.txt]

# Summarize the tree's latency at each register
# The latencies are those that the port budgets are measured against.
set latencies [dict get [::clock_arrival::latencies] clk]
set spread {}
dict for {pin corners} $latencies {
  dict for {corner seconds} $corners {
    dict lappend spread $corner [expr {$seconds * 1e12}]
  }
}
set handle [open [file join $report_dir clock_cts.txt] w]
dict for {corner values} $spread {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $handle [format "%-6s registers %d  latency_min %.1f  latency_mean %.1f  latency_max %.1f  skew %.1f" \
    $corner [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
close $handle

# Count SLVT cells among the standard cells
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
set handle [open [file join $report_dir flavours_cts.txt] w]
puts $handle [format "cells       %d\nslvt_cells  %d\nslvt_pct    %.1f" $cells $fast [expr {100.0 * $fast / $cells}]]
close $handle

# Report the area after repair
set ::env(HSC_UTILIZATION_REPORT) [file join $report_dir utilization_cts.txt]
source $scripts_dir/utilization.tcl

foreach name {timing_cts.txt clock_cts.txt flavours_cts.txt} {
  puts [exec head -n 40 [file join $report_dir $name]]
}

write_stage $::env(HSC_OUT)
