# Floorplan check of a placed tile or top
# Reads the database in HSC_IN and the top's flow settings, prints one line a
# rule and exits with status 1 if any rule fails. The top's utilization needs
# the tile's placed database in HSC_TILE_ODB.
source [file dirname [file normalize [info script]]]/../flow/top/settings.tcl
source [file dirname [file normalize [info script]]]/port_registers.tcl

read_db $::env(HSC_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set failures 0
puts "Floorplan check of $level in $::env(HSC_IN)"

proc verdict {ok rule detail} {
  global failures
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Side of the die that a port's pins lie on
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}

# Check every placed standard cell against each macro and its halo
proc check_keep_outs {macros halo} {
  global block
  set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu \
          && [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
        lappend intruders "[$inst getName] at [$macro getName]"
        break
      }
    }
  }
  return $intruders
}

# Signal pins and wires above a layer
proc check_layers {top_layer} {
  global block
  set limit [layer_number $top_layer]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend high "pin [$bterm getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
        lappend high "net [$net getName]"
        break
      }
    }
  }
  return $high
}

if {$level eq $tile_master} {

  # Utilization: cell area over core area
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {[cell_area $block] / $core_area}]
  verdict [expr {abs($utilization - $tile_target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.1f%% against %.0f%% +- %.0f" [expr {100 * $utilization}] [expr {100 * $tile_target_utilization}] [expr {100 * $utilization_tolerance}]]

  # Pins all on the north edge
  set elsewhere {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [port_side $bterm] ne "north"} {
      lappend elsewhere [$bterm getName]
    }
  }
  verdict [expr {[llength $elsewhere] == 0}] pin_sides "[llength $elsewhere] signal pins off the north edge [lrange $elsewhere 0 4]"

  # Routing layers M1 to M6
  set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  verdict [expr {$top_layer eq $tile_signal_layer}] routing_layers "flow's top layer $top_layer, target $tile_signal_layer"
  set high [check_layers $tile_signal_layer]
  verdict [expr {[llength $high] == 0}] layer_use "[llength $high] signal pins or nets above $tile_signal_layer [lrange $high 0 4]"

} else {

  set tiles [macros_of $block $tile_master]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tile_master} {
      lappend srams $inst
    }
  }
  verdict [expr {[llength $tiles] == 8}] tiles "[llength $tiles] instances of $tile_master"

  # Utilization: own cells, eight tiles' cells and SRAMs over the core
  if {![info exists ::env(HSC_TILE_ODB)] || ![file exists $::env(HSC_TILE_ODB)]} {
    verdict 0 utilization "no tile database in HSC_TILE_ODB to measure the tile's cells"
  } else {
    lassign [tile_cell_area] tile_area source
    lassign [top_utilization $block $tile_area] utilization used_area core_area
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
      [format "%.1f%% against %.0f%% +- %.0f" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  }

  # Orientations: south row R0, north row MX, SRAMs R0 or MY
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set wrong {}
  foreach inst $tiles index {0 1 2 3 4 5 6 7} {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle}]
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected || $north != ($index >= 4)} {
      lappend wrong "[$inst getName] [$inst getOrient] [expr {$north ? "north" : "south"}]"
    }
  }
  foreach inst $srams {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  verdict [expr {[llength $wrong] == 0}] orientation "[llength $wrong] misoriented or misplaced [lrange $wrong 0 4]"

  # Tile order west to east in each row
  set order_ok 1
  foreach first {0 4} {
    for {set index $first} {$index < $first + 3} {incr index} {
      if {[[[lindex $tiles $index] getBBox] xMin] >= [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]} {
        set order_ok 0
      }
    }
  }
  verdict $order_ok tile_order "u_tile0 to 3 south and 4 to 7 north, west to east"

  # Channels between neighbouring tiles, and the spine between the rows
  set widest 0.0
  foreach first {0 4} {
    for {set index $first} {$index < $first + 3} {incr index} {
      set gap [um [expr {[[[lindex $tiles [expr {$index + 1}]] getBBox] xMin] - [[[lindex $tiles $index] getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  verdict [expr {$widest <= $channel_max}] channels [format "widest %.3f um, limit %.1f" $widest $channel_max]
  set south_top 0
  set north_bottom [$die yMax]
  foreach inst $tiles index {0 1 2 3 4 5 6 7} {
    if {$index < 4} {
      set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set spine [um [expr {$north_bottom - $south_top}]]
  verdict [expr {$spine >= $spine_min - 1e-6}] spine [format "%.3f um, at least %.1f" $spine $spine_min]

  # SRAMs east of every tile, pins west into a channel
  set tiles_east 0
  foreach inst $tiles {
    set tiles_east [expr {max($tiles_east, [[$inst getBBox] xMax])}]
  }
  set west_of_tiles {}
  foreach inst $srams {
    if {[[$inst getBBox] xMin] < $tiles_east} {
      lappend west_of_tiles [$inst getName]
    }
  }
  verdict [expr {[llength $west_of_tiles] == 0}] east_column "[llength $west_of_tiles] SRAMs outside the east column [lrange $west_of_tiles 0 4]"

  # Pin sides, and the spine band for the converter, clocks, resets and output
  set rules {
    adc_* west 1  ahb_* west 0  clk west 1  rst_n west 1  hclk west 1  hresetn west 1
    dout_* east 1  irq east 0  scan_* {west east} 0
  }
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach {pattern sides band} $rules {
      if {![string match $pattern $name]} {
        continue
      }
      set matched 1
      set side [port_side $bterm]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {$side ni $sides} {
        lappend misplaced "$name on $side"
      } elseif {$band && ([$box yMin] < $south_top || [$box yMax] > $north_bottom)} {
        lappend misplaced "$name outside the spine band"
      }
      break
    }
    if {!$matched} {
      lappend misplaced "$name has no rule"
    }
  }
  verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins misplaced [lrange $misplaced 0 4]"

  # Port registers in the row of their pin, at the die edge
  # A register at an input and an output port is held at the first found.
  set count 0
  set far {}
  set seen {}
  foreach {pattern forward} {adc_* 0 dout_* 1 ahb_* 0 ahb_* 1} {
    foreach entry [registers_at_ports $block $pattern $forward] {
      lassign $entry inst bterm
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      incr count
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set box [$inst getBBox]
      set gap [um [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])}]]
      set rise [um [expr {abs(([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax])) / 2}]]
      if {$gap > $port_register_reach || $rise > $row_height} {
        lappend far [format "%s %.1f um across and %.2f um up from %s" [$inst getName] $gap $rise [$bterm getName]]
      }
    }
  }
  verdict [expr {$count > 0 && [llength $far] == 0}] port_registers \
    "$count registers at adc_*, dout_* and ahb_* ports, [llength $far] beyond $port_register_reach um or off their pin's row [lrange $far 0 4]"

  # Interrupt register with the hclk domain at the west edge, in its pin's row
  set far {}
  set registers [registers_at_ports $block irq 1]
  foreach entry $registers {
    lassign $entry inst bterm
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$inst getBBox]
    set gap [um [expr {[$box xMin] - [[$block getCoreArea] xMin]}]]
    set rise [um [expr {abs(([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax])) / 2}]]
    if {$gap > 2 * $port_register_reach || $rise > $row_height} {
      lappend far [format "%s %.1f um from the west core edge and %.2f um up from %s" [$inst getName] $gap $rise [$bterm getName]]
    }
  }
  verdict [expr {[llength $registers] == 1 && [llength $far] == 0}] irq_register \
    "[llength $registers] register at irq, [llength $far] beyond [expr {2 * $port_register_reach}] um of the west core edge or off its pin's row [lrange $far 0 4]"

  # Routing layers M1 to M7, with M8 and M9 for supply only
  set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  verdict [expr {$top_layer eq $top_signal_layer}] routing_layers "flow's top layer $top_layer, target $top_signal_layer"
  set high [check_layers $top_signal_layer]
  verdict [expr {[llength $high] == 0}] layer_use "[llength $high] signal pins or nets above $top_signal_layer [lrange $high 0 4]"

  # Keep-outs: cells clear of macro halos, only repeaters in tile channels
  set intruders [check_keep_outs [concat $tiles $srams] [expr {$macro_halo - 0.001}]]
  verdict [expr {[llength $intruders] == 0}] macro_halos "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"
  set channel_logic {}
  foreach first {0 4} {
    for {set index $first} {$index < $first + 3} {incr index} {
      set west [[lindex $tiles $index] getBBox]
      set east [[lindex $tiles [expr {$index + 1}]] getBBox]
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master] || ![$inst isPlaced]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] \
            && [$box yMin] >= [$west yMin] && [$box yMax] <= [$west yMax]} {
          set name [$master getName]
          if {![string match BUF* $name] && ![string match INV* $name] && ![string match HB* $name]} {
            lappend channel_logic "[$inst getName] ($name)"
          }
        }
      }
    }
  }
  verdict [expr {[llength $channel_logic] == 0}] tile_channels "[llength $channel_logic] cells other than repeaters [lrange $channel_logic 0 4]"

  # Keep-outs of the grid: no supply shape of the top on a layer the macro blocks
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        foreach macro [concat $tiles $srams] {
          set keep [$macro getBBox]
          if {[$box xMax] <= [$keep xMin] || [$box xMin] >= [$keep xMax] || [$box yMax] <= [$keep yMin] || [$box yMin] >= [$keep yMax]} {
            continue
          }
          foreach obstruction [[$macro getMaster] getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} {
              lappend crossing "[$net getName] [$layer getName] over [$macro getName]"
              break
            }
          }
        }
      }
    }
  }
  verdict [expr {[llength $crossing] == 0}] grid_keep_outs "[llength $crossing] supply shapes over a macro's obstruction [lrange [lsort -unique $crossing] 0 4]"
}

if {$failures} {
  puts "Floorplan check of $level: $failures rules failed"
  exit 1
}
puts "Floorplan check of $level: all rules passed"
