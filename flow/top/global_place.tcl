# Top global placement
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

# Spread the spine's cells over the middle of tile column 2
# The snapshot writer's coefficient select and the register-bus read
# select gather wires from all eight tiles, and they landed on the spine
# just east of tile 2's centre, where the most bits cross. About a quarter
# of the detailed router's markers after its first rounds lay in that
# 20 x 20 um window, and the routing stopped converging (run top-17). A
# partial blockage of 50% over the spine band there halves the cell
# density that global placement leaves in it. It is removed before
# legalization, since legalization treats any blockage as full and repair
# must be free to buffer across the window.
set tile_south [[$block findInst u_tile2] getBBox]
set tile_north [[$block findInst u_tile6] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_centre [expr {([$tile_south xMin] + [$tile_south xMax]) / 2}]
set spread [odb::dbBlockage_create $block \
  [expr {$tile_centre - 10 * $dbu}] [$tile_south yMax] \
  [expr {$tile_centre + 30 * $dbu}] [$tile_north yMin]]
$spread setMaxDensity 50.0

# Place the top's own cells around the fixed macros
# The cells fill about a third of the free core. A density target of 45%
# rather than 60% spreads them further west along the spine, which halved
# the global-route overflow beside tile column 2.
global_placement -density $place_density -timing_driven -routability_driven -skip_io
odb::dbBlockage_destroy $spread

# Stitch the scan chains
source [file dirname [file normalize [info script]]]/scan_stitch.tcl

# Legalize, so that keep-outs can be checked before repair
detailed_placement
check_placement

# Measure utilization before repair
lassign [tile_cell_area] tile_area tile_area_source
lassign [top_utilization $block $tile_area] utilization used_area core_area
set report [open [file join $report_dir utilization_gpl.txt] w]
puts $report [format "own_cell_area_um2   %.1f" [cell_area $block]]
puts $report [format "tile_cell_area_um2  %.1f each (%s)" $tile_area $tile_area_source]
puts $report [format "sram_area_um2       %.1f" [sram_area $block]]
puts $report [format "core_area_um2       %.1f" $core_area]
puts $report [format "utilization         %.1f%% (target %.0f%%)" [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]
close $report
puts [exec cat [file join $report_dir utilization_gpl.txt]]

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage $::env(HSC_OUT)
