# Utilization by the project's definition
# Cell area over core area, where cell area is every standard cell but taps,
# endcaps, fill and decap. Measured at global placement, before repair.
if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
  read_db $::env(HSC_IN)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match *WELLTAP $type] || [string match ENDCAP* $type] || [string match *SPACER $type] || [string match DECAP* [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set lines {}
lappend lines [format "core_area_um2        %.2f" $core_area]
lappend lines [format "cells                %d" $cells]
lappend lines [format "cell_area_um2        %.2f" $cell_area]
lappend lines [format "macro_area_um2       %.2f" $macro_area]
lappend lines [format "tap_fill_area_um2    %.2f" $physical_area]
lappend lines [format "utilization_pct      %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
lappend lines [format "with_taps_pct        %.2f" [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]]
set text [join $lines "\n"]
puts $text
if {[info exists ::env(HSC_UTILIZATION_REPORT)]} {
  set handle [open $::env(HSC_UTILIZATION_REPORT) w]
  puts $handle $text
  close $handle
}
