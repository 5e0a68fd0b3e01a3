# Top-level flow settings
source [file dirname [file normalize [info script]]]/../common/platform.tcl

# Macros
set tile_master hsc_tile
set sram_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram7_256x32.lef]
set sram_libs [list \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram7_256x32.lib]

# Floorplan targets
set target_utilization 0.52
set utilization_tolerance 0.02
set tile_target_utilization 0.58
set spine_min 22.0
set spine_width 28.0
set channel_width 6.0
set channel_max 10.0
set macro_halo 1.08
# Registers of neighbouring pins share a row, up to five side by side at
# 2.92 um where the AHB-Lite pins stand three to a row, so the farthest
# stands about 13.6 um from its pin.
set port_register_reach 15.0
set tile_cell_area_plan 3500.0

# Routing layers
set top_signal_layer M7
set tile_signal_layer M6
set pin_layers {M4 M6}

# Placement
set place_density 0.45

# Layer capacitance of the top's routes
# Extracted, the routed top-20 carries 16% more capacitance per um on M4,
# 33% more on M6 and 29% more on M7 than the platform's values, from the
# coupling in the spine's dense buses, and its data paths read up to 143 ps
# later than at global route. Every estimate before routing takes the
# values fitted to that extraction.
set top_flow_dir [file dirname [file normalize [info script]]]
proc set_top_layer_rc {} {
  global top_flow_dir
  source [file join $top_flow_dir layer_rc.tcl]
}

# Read the macros' timing views at every flow corner
# The SRAM views are typical-only, so each corner reads the same file. The
# tile's views exist once the tile flow has written them.
proc read_macro_libraries {} {
  global flow_corners sram_libs
  foreach corner $flow_corners {
    foreach lib $sram_libs {
      read_liberty -corner $corner $lib
    }
    set tile_lib [tile_liberty $corner]
    if {$tile_lib ne ""} {
      read_liberty -corner $corner $tile_lib
    } else {
      puts "No tile view at the $corner corner: tile pins are left untimed"
    }
  }
}

# The tile's timing view at one corner (hsc_tile_ss.lib for slow)
proc tile_liberty {corner} {
  global corner_tag
  if {![info exists ::env(HSC_TILE_LIB_DIR)]} {
    return ""
  }
  set path [file join $::env(HSC_TILE_LIB_DIR) hsc_tile_[string tolower $corner_tag($corner)].lib]
  if {![file exists $path]} {
    return ""
  }
  return $path
}

# Standard-cell area of one tile, from its database, or the planned figure
proc tile_cell_area {} {
  global tile_cell_area_plan
  if {![info exists ::env(HSC_TILE_ODB)] || ![file exists $::env(HSC_TILE_ODB)]} {
    puts "Tile cell area: no tile database, taking the planned $tile_cell_area_plan um2"
    return [list $tile_cell_area_plan plan]
  }
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $::env(HSC_TILE_ODB)
  set area [cell_area [[$tile_db getChip] getBlock]]
  odb::dbDatabase_destroy $tile_db
  puts [format "Tile cell area: %.1f um2 from %s" $area $::env(HSC_TILE_ODB)]
  return [list $area measured]
}

# Area of a master in um2
proc master_area {master} {
  set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Area of the standard cells in a block, taps, endcaps, fill and decap aside
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical_only $master]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

proc physical_only {master} {
  set type [$master getType]
  return [expr {[string match *WELLTAP $type] || [string match ENDCAP* $type] \
    || [string match *SPACER $type] || [string match DECAP* [$master getName]]}]
}

# Area of the SRAM macros in a block
proc sram_area {block} {
  global tile_master
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $tile_master} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

# Utilization at the top: own cells, eight tiles' cells and SRAMs over the core
proc top_utilization {block tile_area} {
  global tile_master
  set tiles [llength [macros_of $block $tile_master]]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
  set used [expr {[cell_area $block] + $tiles * $tile_area + [sram_area $block]}]
  return [list [expr {$used / $core_area}] $used $core_area]
}

# Instances of one master, sorted by name
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}
