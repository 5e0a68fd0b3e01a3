# Top repair and detailed placement
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl

set report_dir $::env(HSC_REPORTS)

read_libraries
read_macro_libraries
read_db $::env(HSC_IN)
read_constraints
set_design_rules $top_signal_layer
set_top_layer_rc
set block [ord::get_db_block]
estimate_parasitics -placement

# Remove the reset's synthesis buffers
# Synthesis strung the synchronous reset through a chain of BUFx2 cells, each
# driving part of the registers. Placed at their loads' centres, the chain
# crossed the spine four times on its way to the west input registers. The
# buffers behind the reset registers, the units' copies and the FFT's local
# copy among them, are removed here, so that repair builds the reset's tree
# from the placement. The gates' copy keeps its buffers.
set reset_buffers {}
set frontier {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {([string match {rst_*} $name] && $name ne "rst_gate") || $name in {u_reset_sync.u_sync.stage_last u_fft.rst_local}} {
    lappend frontier $inst
  }
}
set seen [dict create]
set depth 0
while {[llength $frontier] && $depth < 40} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {![$load isInputSignal] || [dict exists $seen [$cell getName]]} {
          continue
        }
        dict set seen [$cell getName] 1
        if {[string match BUF* $master]} {
          lappend reset_buffers [$cell getName]
          lappend next $cell
        } elseif {$depth < 4 && [regexp {^(INV|OR|NOR)} $master]} {
          lappend next $cell
        }
      }
    }
  }
  set frontier $next
  incr depth
}
puts "Reset tree: [llength $reset_buffers] synthesis buffers"
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}

# Repair slew, capacitance and fanout
repair_design

# Repair setup at the slow corner, swapping to SLVT where that serves
repair_timing -setup -repair_tns 100

# Repair the slew that setup repair left on long wires
repair_design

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
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $timing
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

# Report utilization after repair
lassign [tile_cell_area] tile_area tile_area_source
lassign [top_utilization $block $tile_area] utilization used_area core_area
set report [open [file join $report_dir utilization_place.txt] w]
puts $report [format "own_cell_area_um2   %.1f" [cell_area $block]]
puts $report [format "tile_cell_area_um2  %.1f each (%s)" $tile_area $tile_area_source]
puts $report [format "sram_area_um2       %.1f" [sram_area $block]]
puts $report [format "core_area_um2       %.1f" $core_area]
puts $report [format "utilization         %.1f%%" [expr {100.0 * $utilization}]]
close $report
puts [exec cat [file join $report_dir utilization_place.txt]]

# Estimate the static drop from the bump array
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' values. Bumps stand 50 um apart on each
# rail. Every net toggles at 10% a cycle, since propagated activity makes the
# gated tracker multipliers switch every cycle. The tiles have no power view
# here, so their current is left out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -global -activity 0.1 -duty 0.5
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
set ir [file join $report_dir ir_place.txt]
file delete $ir
foreach net {VDD VSS} {
  tee -file $ir -append [list analyze_power_grid -net $net -corner slow -source_type BUMPS]
}
tee -file $ir -append {report_power -corner slow}

# Save a picture of the placed top, supply nets hidden
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $report_dir top_place.png]

write_stage $::env(HSC_OUT)
