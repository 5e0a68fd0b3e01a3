# Tile timing ECO on the routed database
source [file dirname [file normalize [info script]]]/../common/openroad.tcl

read_stage $::env(HSC_IN)
set_design_rules M6
set block [ord::get_db_block]

# Time the routed tile with extracted parasitics at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(HSC_OUT)].spef
write_spef $spef
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every cell's place before the ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth] [[$inst getMaster] getName]]
}

# Swap the worst path's LVT cells to SLVT until setup is met
# The flavours share their footprints and pins, so no cell moves and no
# wire changes, and the routing stands as it is. repair_timing with only
# threshold swaps crashed here, so the swaps are made by hand. The clock
# tree stays LVT.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set db [ord::get_db]
set margin 2e-12
for {set round 0} {$round < 20 && [worst_slack -max] < $margin} {incr round} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name] || [drives_clock $inst]} {
        continue
      }
      set faster [$db findMaster [string range $name 0 end-1]SL]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      puts "ECO: [$inst getName] $name to [$faster getName]"
      incr swapped
    }
  }
  if {!$swapped} {
    break
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Check that the layout is unchanged, and list the swaps
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the ECO added $name"
  }
  lassign [dict get $before $name] location orient width master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getWidth] != $width} {
    error "the ECO moved or resized $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    dict set swaps $name [[$inst getMaster] getName]
  }
}
puts "ECO: [dict size $before] cells, none moved, [dict size $swaps] swapped"

# Apply the swaps to a fresh copy of the routed database
# Extraction drops the router's patches from the session's wires, so the
# session's own database must not be written.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(HSC_IN)
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swaps {
  set inst [$routed_block findInst $name]
  set target [$routed findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    error "cannot apply the swap of $name to $master"
  }
  $inst swapMaster $target
}
odb::write_db $routed $::env(HSC_OUT).partial
file rename -force $::env(HSC_OUT).partial $::env(HSC_OUT)
