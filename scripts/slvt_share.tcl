# SLVT share of the tile, the top and the whole block
source [file dirname [file normalize [info script]]]/../flow/top/settings.tcl

set limit [expr {[info exists ::env(HSC_SLVT_LIMIT)] ? $::env(HSC_SLVT_LIMIT) : 28.0}]
set tile_odb [expr {[info exists ::env(HSC_TILE_ODB)] ? $::env(HSC_TILE_ODB) : "build/hsc_tile/final.odb"}]
set top_odb [expr {[info exists ::env(HSC_TOP_ODB)] ? $::env(HSC_TOP_ODB) : "build/hsc_top/final.odb"}]
set failures 0

# Check the inputs
foreach odb [list $tile_odb $top_odb] {
  if {![file isfile $odb]} {
    puts "FAIL: missing input $odb"
    incr failures
  }
}
if {$failures} {
  puts "FAIL SLVT share: missing databases"
  exit 1
}

# Count standard cells and SLVT cells of one database
# Macros and physical-only cells (taps, endcaps, fill, decap) are left out.
# The count of tile copies comes with it.
proc count_cells {odb} {
  global tile_master
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  set tiles 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master} {
      incr tiles
    }
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts "SLVT share: $odb has $cells standard cells, $slvt SLVT"
  odb::dbDatabase_destroy $db
  return [list $cells $slvt $tiles]
}
lassign [count_cells $tile_odb] tile_cells tile_slvt
lassign [count_cells $top_odb] top_cells top_slvt copies
if {$copies == 0} {
  puts "FAIL: $top_odb has no instance of $tile_master"
  exit 1
}

# Compare each share with the limit
set block_cells [expr {$top_cells + $copies * $tile_cells}]
set block_slvt [expr {$top_slvt + $copies * $tile_slvt}]
puts [format "%-24s %9s %9s %8s %8s  %s" level cells slvt share limit verdict]
foreach {level cells slvt} [list tile $tile_cells $tile_slvt "top (own cells)" $top_cells $top_slvt \
  "block (top + ${copies} x tile)" $block_cells $block_slvt] {
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  set verdict [expr {$share <= $limit ? "pass" : "fail"}]
  puts [format "%-24s %9d %9d %7.1f%% %7.1f%%  %s" $level $cells $slvt $share $limit $verdict]
  if {$verdict eq "fail"} {
    lappend failed [format "SLVT share of the %s is %.1f%%, above %.1f%%" $level $share $limit]
  }
}
if {[info exists failed]} {
  foreach line $failed {
    puts "FAIL: $line"
  }
  puts "FAIL SLVT share"
  exit 1
}
puts "PASS SLVT share"
