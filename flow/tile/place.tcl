# Tile repair and detailed placement
source [file dirname [file normalize [info script]]]/../common/openroad.tcl

set scripts_dir [file normalize [file dirname [info script]]/../../scripts]
set report_dir $::env(HSC_REPORTS)

read_stage $::env(HSC_IN)
read_constraints
set_design_rules M6
set block [ord::get_db_block]
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair setup at the slow corner, swapping to SLVT where that serves
# Legalization costs a few picoseconds, so the first pass aims 10 ps beyond
# the clock and a second pass mends what the legalizer undid.
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
set timing [file join $report_dir timing_place.txt]
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 >> $timing
report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec cat $timing]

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
set flavours [file join $report_dir flavours_place.txt]
set handle [open $flavours w]
puts $handle [format "cells       %d\nslvt_cells  %d\nslvt_pct    %.1f" $cells $fast [expr {100.0 * $fast / $cells}]]
close $handle
puts [exec cat $flavours]

# Report the area after repair
set ::env(HSC_UTILIZATION_REPORT) [file join $report_dir utilization_place.txt]
source $scripts_dir/utilization.tcl

write_stage $::env(HSC_OUT)

# Save a picture of the placed tile
# The supply wires are dropped from the session, after the database is
# written, so that the cells show between the M6 pins.
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -resolution 0.05 [file join $report_dir tile_place.png]
