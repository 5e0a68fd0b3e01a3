# Top final database, layout and reports
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl

set report_dir $::env(HSC_REPORTS)
set out_dir [file dirname [file normalize $::env(HSC_OUT)]]

read_libraries
read_macro_libraries
read_db $::env(HSC_IN)
set_design_rules $top_signal_layer
set block [ord::get_db_block]

# Join the cells added since the grid to the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Rename nets that share a name with an instance
# Verilog keeps wires and instances in one namespace, so a netlist with such
# a pair does not read back. Databases whose tree came from an older tree
# stage have them on the clock-gate repeaters.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Final: $renamed nets renamed apart from instances"

# Write the database, the DEF and the netlist
write_stage $::env(HSC_OUT)
set def [file join $out_dir final.def]
write_def $def
write_verilog [file join $out_dir final.v]

# Stream the layout with the cell and tile layouts
# The SRAM views of the platform have no layout, so their cells stay empty.
# Every LEF path is absolute, since KLayout counts relative ones from the
# DEF's folder, and without the tile's size it placed the mirrored north
# row 86.4 um too low.
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_files [join [lmap lef [concat [list $tech_lef] $cell_lefs $sram_lefs [list $::env(HSC_TILE_LEF)]] \
  {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_files technology
set lyt [file join $out_dir klayout.lyt]
set handle [open $lyt w]
puts -nonewline $handle $technology
close $handle
set layouts [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
  $::env(HSC_TILE_GDS)]
set partial [file rootname $::env(HSC_GDS)].partial.gds
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$def -rd in_files=[join $layouts " "] \
  -rd seal_file= -rd out_file=$partial -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $partial $::env(HSC_GDS)

# Extract parasitics and read them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $out_dir final.spef]
write_spef $spef
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints

# Report timing at both corners
set timing [file join $report_dir timing_final.txt]
set handle [open $timing w]
foreach corner $flow_corners {
  puts $handle [format "%-6s setup_wns %.1f  setup_tns %.1f  hold_wns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 >> $timing
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $timing
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec head -n 30 $timing]

# Summarize the tree's latency at each register of both clocks
set handle [open [file join $report_dir clock_final.txt] w]
foreach clock {clk hclk} {
  set spread {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    dict for {corner seconds} $corners {
      dict lappend spread $corner [expr {$seconds * 1e12}]
    }
  }
  dict for {corner values} $spread {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [format "%-5s %-6s registers %d  latency_min %.1f  latency_mean %.1f  latency_max %.1f  skew %.1f" \
      $clock $corner [llength $values] [lindex $values 0] $mean [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}
close $handle
puts [exec cat [file join $report_dir clock_final.txt]]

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
set handle [open [file join $report_dir flavours_final.txt] w]
puts $handle [format "cells       %d\nslvt_cells  %d\nslvt_pct    %.1f" $cells $fast [expr {100.0 * $fast / $cells}]]
close $handle
puts [exec cat [file join $report_dir flavours_final.txt]]

# Report utilization after routing
lassign [tile_cell_area] tile_area tile_area_source
lassign [top_utilization $block $tile_area] utilization used_area core_area
set report [open [file join $report_dir utilization_final.txt] w]
puts $report [format "own_cell_area_um2   %.1f" [cell_area $block]]
puts $report [format "tile_cell_area_um2  %.1f each (%s)" $tile_area $tile_area_source]
puts $report [format "sram_area_um2       %.1f" [sram_area $block]]
puts $report [format "core_area_um2       %.1f" $core_area]
puts $report [format "utilization         %.1f%%" [expr {100.0 * $utilization}]]
close $report

# Save a picture of the routed top, supply nets hidden
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $report_dir top_route.png]
