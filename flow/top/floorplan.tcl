# Top floorplan
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl

set scripts_dir [file normalize [file dirname [info script]]/../../scripts]
set report_dir $::env(HSC_REPORTS)
file mkdir $report_dir

# Read the netlist with its macros
read_libraries
read_macro_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $::env(HSC_TILE_LEF)]] {
  read_lef $lef
}
read_verilog $::env(HSC_NETLIST)
link_design $::env(HSC_TOP)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer every data port
buffer_ports -buffer_cell $port_driver

# Find the macros
set tiles [macros_of $block $tile_master]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tile_master} {
    lappend srams $inst
  }
}
if {[llength $tiles] != 8} {
  error "expected eight $tile_master instances, found [llength $tiles]"
}
set tile_master_db [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master_db getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master_db getHeight] / double($dbu)}]

# Sum the areas that utilization counts, each flop at its scan twin's size
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[info exists scan_twin([$master getName])]} {
    set master [$db findMaster $scan_twin([$master getName])]
  }
  set own_area [expr {$own_area + [master_area $master]}]
}
lassign [tile_cell_area] tile_area tile_area_source
set memory_area [sram_area $block]
set used_area [expr {$own_area + [llength $tiles] * $tile_area + $memory_area}]

# Derive the outline
# Tiles keep the tile flow's 1.728 um grid across, so that their M5 pins and
# the M7 tracks over them stay on the top's tracks in R0 and MX, and the core
# edge starts one step in. Each tile row is flush with the core edge, so no
# short rows lie outside it. The tile channels are the planned 6 um on that
# grid. The east column holds two SRAM columns, each with a logic channel of
# 6 um on its west, pin side. Two SRAMs stack beside each tile row. The
# smallest core is then
#   width  = west band + 4 tiles + 3 tile channels + 2 (SRAM channel + SRAM)
#   height = 2 tile heights + spine,
# with no west band. The core area for the target is (own cells + eight
# tiles' cells + SRAMs) / 52%. Any area beyond the smallest core becomes a
# west band, where the input registers and the AHB-Lite slave sit. The report
# floorplan.txt gives the resulting figures.
#
# The spine is widened from the 22 um minimum to 28 um, because at the first
# placement about 1,000 nets crossed it beside tile column 2 and global
# routing overflowed by 30,000 on M2 and M4. With 28 um the overflow was 427,
# and utilization falls to about 50%.
set step_x 1.728
set margin_x $step_x
set margin_y [expr {4 * $row_height}]
set tile_channel [expr {round($channel_width / $step_x) * $step_x}]
set sram_step_x $site_width
set sram_step_y 0.048
set sram_channel [expr {ceil($channel_width / $sram_step_x - 1e-9) * $sram_step_x}]
set sram_width 0.0
set sram_height 0.0
foreach inst $srams {
  set sram_width [expr {max($sram_width, [[$inst getMaster] getWidth] / double($dbu))}]
  set sram_height [expr {max($sram_height, [[$inst getMaster] getHeight] / double($dbu))}]
}
# Stacked SRAMs keep a gap between them, because with abutting macros the
# lowest read_data pin of the upper one had no room for its wire's end (two
# M4 spacing markers in run top-06).
set sram_gap 0.96
set sram_stack [expr {int(floor(($tile_height + $sram_gap) / ($sram_height + $sram_gap)))}]
set sram_columns [expr {int(ceil([llength $srams] / (2.0 * $sram_stack)))}]
set spine [expr {ceil($spine_width / $row_height - 1e-9) * $row_height}]
set core_height [expr {2 * $tile_height + $spine}]
set tiles_width [expr {4 * $tile_width + 3 * $tile_channel}]

# SRAM column origins east of the tiles, and the east core edge
proc east_columns {tiles_end} {
  global sram_columns sram_channel sram_width sram_step_x site_width margin_x
  set columns {}
  set x $tiles_end
  for {set column 0} {$column < $sram_columns} {incr column} {
    set x [expr {ceil(($x + $sram_channel) / $sram_step_x - 1e-9) * $sram_step_x}]
    lappend columns $x
    set x [expr {$x + $sram_width}]
  }
  set edge [expr {$margin_x + ceil(($x - $margin_x) / $site_width - 1e-9) * $site_width}]
  return [list $columns $edge]
}
set minimum_width [expr {[lindex [east_columns [expr {$margin_x + $tiles_width}]] 1] - $margin_x}]
set core_target [expr {$used_area / $target_utilization}]
set west_band [expr {max(0.0, ceil(($core_target / $core_height - $minimum_width) / $step_x - 1e-9) * $step_x)}]
set tile_x0 [expr {$margin_x + $west_band}]
lassign [east_columns [expr {$tile_x0 + $tiles_width}]] column_x core_x1
set core_width [expr {$core_x1 - $margin_x}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_design_rules $top_signal_layer

# Swap flops for scan flops
source $scripts_dir/scan_swap.tcl

# Place the tiles
# Tiles 0 to 3 form the south row in R0 and 4 to 7 the north row in MX, west
# to east, so that every tile's pins face the spine.
set core_y0 $margin_y
set core_y1 [expr {$margin_y + $core_height}]
foreach inst $tiles index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$tile_x0 + $column * ($tile_width + $tile_channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y1 - $tile_height}]] -orientation MX -exact
  }
}

# Place the SRAMs in the east column, pins west
# The FFT's data banks take the outer column, pair A south and pair B north.
# The ring and the twiddle store take the inner column, next to the spine,
# since the spine carries their register-bus and coefficient traffic. SRAM
# origins sit on the M4 pitch up, so that their M4 pins meet M4 tracks, and
# on the site grid across.
proc column_slots {x} {
  global core_y0 core_y1 sram_stack sram_step_y sram_height sram_gap
  set south {}
  set y $core_y0
  for {set level 0} {$level < $sram_stack} {incr level} {
    set y [expr {ceil($y / $sram_step_y - 1e-9) * $sram_step_y}]
    lappend south [list $x $y]
    set y [expr {$y + $sram_height + $sram_gap}]
  }
  set north {}
  set y $core_y1
  for {set level 0} {$level < $sram_stack} {incr level} {
    set y [expr {floor(($y - $sram_height) / $sram_step_y + 1e-9) * $sram_step_y}]
    lappend north [list $x $y]
    set y [expr {$y - $sram_gap}]
  }
  return [list $south $north]
}

# Fill the outer column bottom-up in the south and top-down in the north
lassign [column_slots [lindex $column_x end]] south north
set slots [concat $south $north]

# Fill the inner columns from the spine outward
foreach x [lreverse [lrange $column_x 0 end-1]] {
  lassign [column_slots $x] south north
  foreach below [lreverse $south] above [lreverse $north] {
    lappend slots $below $above
  }
}
set banks {}
set others {}
foreach inst $srams {
  if {[string match *u_fft.u_bank* [$inst getName]]} {
    lappend banks [list [$inst getName] $inst]
  } else {
    lappend others [list [$inst getName] $inst]
  }
}
set ordered [lmap entry [concat [lsort -dictionary -index 0 $banks] [lsort -dictionary -index 0 $others]] {lindex $entry 1}]
if {[llength $ordered] > [llength $slots]} {
  error "[llength $ordered] SRAMs for [llength $slots] places in the east column"
}
foreach inst $ordered slot [lrange $slots 0 [expr {[llength $ordered] - 1}]] {
  place_macro -macro_name [$inst getName] -location $slot -orientation R0 -exact
}
foreach inst [concat $tiles $srams] {
  $inst setPlacementStatus FIRM
}

# Cut rows under the macros and insert taps
# The halo keeps cells off the macro edges and clear of their pins. It leaves
# 3.0 um of rows in a tile channel and 3.9 um in an SRAM channel.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep logic out of the tile channels
# They carry the spine's branches to the tiles and repeaters, so global
# placement sees a soft blockage there and repair may still buffer in them.
proc add_soft_blockage {block x0 y0 x1 y1} {
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {$tile_x0 + ($column + 1) * $tile_width + $column * $tile_channel}]
  set x1 [expr {$x0 + $tile_channel}]
  add_soft_blockage $block $x0 $core_y0 $x1 [expr {$core_y0 + $tile_height}]
  add_soft_blockage $block $x0 [expr {$core_y1 - $tile_height}] $x1 $core_y1
}

# Place the pins
# Every pin sits in the spine band, since the tile rows and the SRAMs block
# the lower layers along the rest of both edges. clk takes the middle of the
# west band, the converter input and the resets the middle half around it,
# the AHB-Lite inputs the south quarter and its outputs with the scan inputs
# the north quarter. The corrected output takes the middle of the east band,
# with irq and the scan outputs on either side.
set band_y0 [expr {$core_y0 + $tile_height}]
set band_y1 [expr {$band_y0 + $spine}]
proc band {fraction0 fraction1} {
  global band_y0 band_y1
  set span [expr {$band_y1 - $band_y0}]
  return [format "%.3f-%.3f" [expr {$band_y0 + $fraction0 * $span}] [expr {$band_y0 + $fraction1 * $span}]]
}
proc port_names {pattern {direction ""}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    if {$direction ne "" && [$bterm getIoType] ne $direction} {
      continue
    }
    lappend names [$bterm getName]
  }
  return $names
}
set middle_y [expr {round((($band_y0 + $band_y1) / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M4 -location [list 0.096 $middle_y] -pin_size {0.192 0.024}
set_io_pin_constraint -region left:[band 0.25 0.75] \
  -pin_names [concat [port_names adc_*] rst_n hclk hresetn]
set_io_pin_constraint -region left:[band 0.0 0.25] -pin_names [port_names ahb_* INPUT]
set_io_pin_constraint -region left:[band 0.75 1.0] \
  -pin_names [concat [port_names ahb_* OUTPUT] [port_names scan_in*] scan_en]
set_io_pin_constraint -region right:[band 0.15 0.85] -pin_names [port_names dout_*]
set_io_pin_constraint -region right:[band 0.0 0.15] -pin_names irq
set_io_pin_constraint -region right:[band 0.85 1.0] -pin_names [port_names scan_out*]
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Anchor the port registers beside their pins
# The converter's 578 ps leaves about 250 ps from a west pin to its input
# register, and global placement otherwise pulled the registers 370 um east
# toward their loads. Each register that an adc_* port reaches through at
# most four cells is fixed in the first free sites of the row at its pin, so
# the placer puts the gates between them. The registers that drive dout_*
# ports are held at the east edge the same way, and the AHB-Lite slave's
# registers at their pins too: left free, the slave's 96 cells went 390 um
# east toward the crossing, and each read data bit reached its west pin by an
# unbuffered wire of 134.5 fF from the output buffer beside them, 79.1 ps
# over the port budget at global route (run top-28).
source $scripts_dir/port_registers.tcl
proc place_in_row {block inst y from step} {
  global taken_boxes reserved_width
  set width [expr {max([[$inst getMaster] getWidth], $reserved_width)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $from < [$box xMin] || $from >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($from - [$box xMin]) / $site * $site}]
    if {$step < 0} {
      set x [expr {$x - $width}]
    }
    while {[$box xMin] <= $x && $x + $width <= [$box xMax]} {
      set clear 1
      foreach taken $taken_boxes {
        lassign $taken x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < $x + $width && $x1 > $x} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        lappend taken_boxes [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
        return 1
      }
      set x [expr {$x + $step * $site}]
    }
  }
  return 0
}
proc anchor_registers {block pattern forward from step} {
  set count 0
  foreach entry [registers_at_ports $block $pattern $forward] {
    lassign $entry inst bterm
    # Held already beside another port
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[place_in_row $block $inst $y $from $step]} {
      incr count
    } else {
      puts "No free site beside [$bterm getName] for [$inst getName]"
    }
  }
  puts "Anchored $count registers at the $pattern ports"
}
set site_dbu [expr {round($site_width * $dbu)}]

# Reserve the widest scan flop's width for each anchored register
# Repair may upsize a fixed register in place, and it must not then overlap
# its neighbour.
set reserved_width 0
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match SDFH* [$master getName]]} {
      set reserved_width [expr {max($reserved_width, [$master getWidth])}]
    }
  }
}
set taken_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
anchor_registers $block adc_* 0 [expr {round($margin_x * $dbu) + 4 * $site_dbu}] $site_dbu
anchor_registers $block dout_* 1 [expr {round($core_x1 * $dbu) - 4 * $site_dbu}] -$site_dbu
anchor_registers $block ahb_* 0 [expr {round($margin_x * $dbu) + 4 * $site_dbu}] $site_dbu
anchor_registers $block ahb_* 1 [expr {round($margin_x * $dbu) + 4 * $site_dbu}] $site_dbu

# Hold the interrupt register at the west end, in its pin's row
# Fixed beside its east pin, it stood 400 um from the rest of the hclk
# domain, and its clock came 224.1 ps after the hclk port registers' mean
# at sign-off against a bound of 125 ps (run top-32). A clock tap at the
# hclk root through a repeater every 60 um brought it no nearer than
# 134.8 ps at SS (run top-35). The register now stands with its domain,
# and irq crosses the die to its pin with the output budget's 1.5 ns.
anchor_registers $block irq 1 [expr {round($margin_x * $dbu) + 4 * $site_dbu}] $site_dbu

# Place registers in the spine's middle rows around one x
proc anchor_in_spine {block entries x label} {
  global band_y0 band_y1 dbu site_dbu
  set spine_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($band_y0 * $dbu) && [$box yMax] <= round($band_y1 * $dbu)
        && [$box xMin] < $x && [$box xMax] > $x} {
      lappend spine_rows [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set spine_rows [lsort -integer -unique $spine_rows]
  set middle [expr {[llength $spine_rows] / 2}]
  set anchored 0
  set index 0
  foreach entry [lsort -dictionary -index 0 $entries] {
    set offset [expr {($index / 2) % 24}]
    set row [lindex $spine_rows [expr {$middle - 12 + $offset}]]
    set step [expr {$index % 2 ? -$site_dbu : $site_dbu}]
    if {[place_in_row $block [lindex $entry 1] $row $x $step]} {
      incr anchored
    }
    incr index
  }
  puts "Anchored $anchored registers $label"
}
# Hold the subtract and reset registers at the spine centre
# The subtractor takes the spur total at the centre and the sample from the
# west edge. Left free, its registers drifted east toward the transport
# stage, and the total and the result each crossed about 100 um in the same
# cycle (-41 ps after placement, run top-02). The registers fill the middle
# rows of the spine outward from the channel between tile columns 1 and 2.
# The reset synchronizer and its hold stages go first, because the reset
# reaches the units' copies from the west edge to the SRAMs in one cycle. Left
# free, they sat 348 um from the west edge and the reset reached the input
# registers 40 ps late (run top-10).
set centre_x [expr {round(($tile_x0 + 2 * $tile_width + 1.5 * $tile_channel) * $dbu)}]
set centre_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {[string match u_reset_sync.* $plain] || [string match {rst_hold\[*} $plain] || $plain eq "rst_gate"} {
    lappend centre_registers [list "0 $name" $inst]
  } elseif {[string match u_subtract.y_* $name]} {
    lappend centre_registers [list "1 $name" $inst]
  }
}
anchor_in_spine $block $centre_registers $centre_x "at the spine centre"

# Hold the spur adder tree along the spine
# Each column sum sits at its tile column, each half sum in the channel
# between its two columns and the total at the centre beside the subtract
# registers. Left free, the tree drifted west of the spreading over tile
# column 2, and the east half sum stood 200 um from its columns, the worst
# path at global route once the spine's coupling was estimated (run top-24).
set spur_groups [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_spur_sum\.(column|half|sum)\[(\d+)\]} $plain -> level index]} {
    dict lappend spur_groups "$level $index" [list $plain $inst]
  }
}
dict for {group entries} $spur_groups {
  lassign $group level index
  switch -- $level {
    column {set x [expr {$tile_x0 + $index * ($tile_width + $tile_channel) + 0.5 * $tile_width}]}
    half {set x [expr {$tile_x0 + (2 * $index + 1) * $tile_width + (2 * $index + 0.5) * $tile_channel}]}
    sum {set x [expr {$tile_x0 + 2 * $tile_width + 1.5 * $tile_channel}]}
  }
  anchor_in_spine $block $entries [expr {round($x * $dbu)}] "of u_spur_sum $level $index"
}

# Give every constant load its own tie cell
# A tie that drives a tile pin lands on the tile, so it is left unplaced for
# global placement to move.
foreach {cell port} [list $tie_lo_cell $tie_lo_port $tie_hi_cell $tie_hi_port] {
  repair_tie_fanout [lindex [get_lib_pins */$cell/$port] 0]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $tie_lo_cell $tie_hi_cell]} {
    $inst setPlacementStatus NONE
  }
}

# Report the outline
set core_area [expr {$core_width * $core_height}]
set report [open [file join $report_dir floorplan.txt] w]
puts $report [format "die_um              %.3f x %.3f (%.2f to 1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core_um             %.3f x %.3f" $core_width $core_height]
puts $report [format "tile_um             %.3f x %.3f" $tile_width $tile_height]
puts $report [format "spine_um            %.3f" $spine]
puts $report [format "tile_channel_um     %.3f" $tile_channel]
puts $report [format "sram_channel_um     %.3f" $sram_channel]
puts $report [format "west_band_um        %.3f" $west_band]
puts $report [format "own_cell_area_um2   %.1f (flops at scan size)" $own_area]
puts $report [format "tile_cell_area_um2  %.1f each (%s)" $tile_area $tile_area_source]
puts $report [format "sram_area_um2       %.1f" $memory_area]
puts $report [format "utilization         %.1f%% (target %.0f%%)" [expr {100.0 * $used_area / $core_area}] [expr {100.0 * $target_utilization}]]
close $report
puts [exec cat [file join $report_dir floorplan.txt]]

write_stage $::env(HSC_OUT)
