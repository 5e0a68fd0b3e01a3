# Threshold-swap ECO on a routed database

# Extract the routed wires, write them to spef and time every flow corner
proc time_extracted {spef} {
  global platform_dir flow_corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $flow_corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# True where an instance drives a clock net
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap the LVT cells of the worst setup paths to SLVT
# The flavours share their footprints and pins, so no cell moves and no wire
# changes, and the routing stands as it is. repair_timing with only threshold
# swaps crashed, so the swaps are made by hand. Each round takes the worst
# path to each of up to path_count endpoints below the margin, which is in
# the libraries' time unit (ps). Clock drivers stay LVT.
proc swap_worst_paths {margin rounds path_count} {
  set db [ord::get_db]
  for {set round 0} {$round < $rounds && [worst_slack -max] < $margin} {incr round} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
                        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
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
    puts [format "ECO: round %d, %d swaps, worst slack %.1f ps" $round $swapped [worst_slack -max]]
    if {!$swapped} {
      break
    }
  }
}

# Swap the LVT drivers of nets whose pins exceed their slew limit to SLVT
# The limits are the libraries' own. The extraction here found the same 27
# pins over as sign-off on top-13's routed database. A driver that is a port,
# drives a clock or is SLVT already is left.
proc swap_slew_drivers {rounds} {
  set db [ord::get_db]
  for {set round 0} {$round < $rounds} {incr round} {
    sta::with_output_to_variable report {report_check_types -max_slew -violators}
    set drivers [dict create]
    set pins 0
    foreach line [split $report "\n"] {
      if {![string match "*(VIOLATED)*" $line]} {
        continue
      }
      incr pins
      set name [lindex $line 0]
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          set driver [[$iterm getNet] getFirstOutput]
        }
      } else {
        set driver [[[sta::sta_to_db_port [get_ports $name]] getNet] getFirstOutput]
      }
      if {$driver ne "NULL" && $driver ne ""} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
    set swapped 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $master] || [drives_clock $inst]} {
        continue
      }
      set faster [$db findMaster [string range $master 0 end-1]SL]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      puts "ECO: $name $master to [$faster getName] for slew"
      incr swapped
    }
    puts [format "ECO: slew round %d, %d pins over, %d drivers swapped" $round $pins $swapped]
    if {!$swapped} {
      break
    }
  }
}

# Note every cell's place and master
proc layout_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getWidth] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# Check that no cell was added, moved or resized, and return the swaps
proc layout_swaps {block before} {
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
  return $swaps
}

# Apply the swaps to a fresh copy of the routed database and write it
# Extraction drops the router's patches from the session's wires, so the
# session's own database must not be written.
proc write_swapped_copy {routed_path swaps out_path} {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $routed_path
  set routed_block [[$routed getChip] getBlock]
  dict for {name master} $swaps {
    set inst [$routed_block findInst $name]
    set target [$routed findMaster $master]
    if {$inst eq "NULL" || $target eq "NULL"} {
      error "cannot apply the swap of $name to $master"
    }
    $inst swapMaster $target
  }
  odb::write_db $routed $out_path.partial
  file rename -force $out_path.partial $out_path
}
