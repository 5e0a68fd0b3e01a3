# Resizing ECO on a routed database

# Repair setup with the parasitics in the session
# repair_timing switches the resizer to routed parasitics whenever the design
# is routed, and then builds its buffer trees from global routes that a
# routed database no longer has (RSZ-0074, or signal 11 in UnbufferMove and
# swapMaster). The resizer is called here with placement parasitics as its
# source instead. Nets it leaves alone keep the extracted parasitics read
# before, and the nets it changes get placement estimates.
proc repair_setup_routed {margin} {
  est::set_parasitics_src placement
  rsz::repair_setup [sta::time_ui_sta $margin] 1.0 10000 -1 1 0 0 "" "" \
    0 0 0 0 0 0 0 0
}

# Note every cell's master, place and signal pins, fill aside
proc eco_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [signal_pins $inst]]
  }
  return $snapshot
}

# Pin and net names of an instance's signal pins
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

# True where two masters have the same size and pin shapes
# The LVT and SLVT masters of a cell pass, so a threshold swap leaves its
# wiring as it is.
proc same_pins {name_a name_b} {
  global same_pins_cache
  if {$name_a eq $name_b} {
    return 1
  }
  if {[info exists same_pins_cache($name_a,$name_b)]} {
    return $same_pins_cache($name_a,$name_b)
  }
  set db [ord::get_db]
  set masters [list [$db findMaster $name_a] [$db findMaster $name_b]]
  set shapes {}
  foreach master $masters {
    set pins [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [$mterm getName] [lsort $boxes]
    }
    lappend shapes $pins
  }
  set same [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
  set same_pins_cache($name_a,$name_b) $same
  return $same
}

# Compare the block with a snapshot
# Returns a dict of instance name lists (added, removed, resized, swapped,
# moved, rewired) and the names of the nets whose wires no longer fit
# (dirty). A swapped cell has a new master with the same pins.
proc eco_changes {block snapshot} {
  set changes [dict create added {} removed {} resized {} swapped {} moved {} rewired {}]
  set dirty [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    set pins [signal_pins $inst]
    if {![dict exists $snapshot $name]} {
      dict lappend changes added $name
      foreach {pin net} $pins {
        dict set dirty $net 1
      }
      continue
    }
    lassign [dict get $snapshot $name] master location orient old_pins
    set new_master [[$inst getMaster] getName]
    set touched 0
    if {$new_master ne $master} {
      if {[same_pins $master $new_master]} {
        dict lappend changes swapped $name
      } else {
        dict lappend changes resized $name
        set touched 1
      }
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict lappend changes moved $name
      set touched 1
    }
    if {$pins ne $old_pins} {
      dict lappend changes rewired $name
      foreach {pin net} [concat $pins $old_pins] {
        dict set dirty $net 1
      }
    }
    if {$touched} {
      foreach {pin net} $pins {
        dict set dirty $net 1
      }
    }
  }
  dict for {name record} $snapshot {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
      foreach {pin net} [lindex $record 3] {
        dict set dirty $net 1
      }
    }
  }

  # Keep the nets that still exist
  set nets {}
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $name
    }
  }
  dict set changes dirty [lsort $nets]
  return $changes
}

# Print the counts of a change dict
proc report_changes {label changes} {
  set counts {}
  foreach key {added removed resized swapped moved rewired dirty} {
    lappend counts "[llength [dict get $changes $key]] $key"
  }
  puts "ECO: $label: [join $counts {, }]"
}

# Note the fill and decap cells
proc fill_snapshot {block} {
  set fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $fill
}

# Legalize only the named cells
# Every other placed cell is locked for the legalizer and placed again
# after. A named cell that was firm, such as a port register, is freed for
# the legalizer and made firm again.
proc legalize_only {block names} {
  set movable [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set movable $name [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name status} $movable {
    [$block findInst $name] setPlacementStatus $status
  }
  puts "ECO: legalized [dict size $movable] cells with [llength $locked] locked"
}

# Fill the rows again around the changed cells
# Every fill cell that no changed cell overlaps goes back where it was,
# under its own name, so the rows away from the changes keep their fill.
# The remaining gaps lie where the old fill was dropped or a changed cell
# stood before, and they get plain fill of the left neighbour's flavour.
# The legalizer's own fill command does not see fill added by odb in the
# same session, so the gaps are filled here.
proc refill {block fill snapshot changes} {
  set db [ord::get_db]
  set freed [dict create]
  set taken [dict create]
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach name [concat [dict get $changes resized] [dict get $changes moved] [dict get $changes removed]] {
    lassign [dict get $snapshot $name] master_name location
    lassign $location x y
    dict lappend freed $y [list $x [expr {$x + [[$db findMaster $master_name] getWidth]}]]
  }

  # Restore the old fill clear of the changed cells
  set restored 0
  foreach record $fill {
    lassign $record name master_name x y orient status
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    if {[dict exists $taken $y] && [overlaps_any $x $x_max [dict get $taken $y]]} {
      dict lappend freed $y [list $x $x_max]
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }

  # Fill the gaps that overlap freed space
  set cells [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $freed [$box yMin]]} {
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
    }
  }
  set added 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x y
    if {![dict exists $freed $y]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $site}]
    set row_cells {}
    if {[dict exists $cells $y]} {
      set row_cells [lsort -integer -index 0 [dict get $cells $y]]
    }
    set x $row_x
    set left ""
    foreach cell [concat $row_cells [list [list $row_end $row_end ""]]] {
      lassign $cell cell_x cell_end master_name
      if {$cell_x > $x && [overlaps_any $x $cell_x [dict get $freed $y]]} {
        set vt [expr {[string match *_SL $left] || ($left eq "" && [string match *_SL $master_name]) ? "SL" : "L"}]
        while {$x < $cell_x} {
          set filler FILLER_ASAP7_75t_$vt
          if {$cell_x - $x < 2 * $site} {
            set filler FILLERxp5_ASAP7_75t_$vt
          }
          set master [$db findMaster $filler]
          set inst [odb::dbInst_create $block $master ECO_FILL_[incr added]]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          set x [expr {$x + [$master getWidth]}]
        }
      }
      if {$cell_end > $x} {
        set x $cell_end
        set left $master_name
      }
    }
  }
  puts "ECO: fill restored $restored of [llength $fill], $added added in [dict size $freed] rows"
}

# True where the span from x to x_max overlaps one of the spans
proc overlaps_any {x x_max spans} {
  foreach span $spans {
    if {[lindex $span 0] < $x_max && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Destroy the wires of the named nets
proc destroy_wires {block names} {
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: wires destroyed on $destroyed nets"
}

# Note every net's guides with their flags
proc save_guides {block} {
  set saved [dict create]
  foreach net [$block getNets] {
    set guides [net_guides $net]
    if {[llength $guides]} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}

# Guides of one net, each as layer names, box and flags
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] \
      [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

# Replace a net's guides with noted ones
proc put_guides {net guides} {
  set tech [ord::get_db_tech]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
    set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    set box [odb::new_Rect $x1 $y1 $x2 $y2]
    set copy [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
    odb::delete_Rect $box
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $term
  }
}

# Give the global router the saved guides as its routes
# A database read from disk gives the global router no routes, and its
# incremental mode then routes nothing. With the guides read back, it
# reroutes the nets that change between -start_incremental and
# -end_incremental.
proc load_guides {saved path} {
  set handle [open $path w]
  dict for {name guides} $saved {
    puts $handle "$name\n("
    foreach guide $guides {
      puts $handle "[join [lrange $guide 2 5]] [lindex $guide 0]"
    }
    puts $handle ")"
  }
  close $handle
  read_guides $path
  file delete $path
}

# Put back the saved guides of every net that still has its wire
# The global router rewrites the guides of every net from the routes it was
# given, and the copies lose the flags that mark the guides on pins, so the
# detailed router rejects them. The nets it rerouted lost their wires and
# keep its new guides.
proc restore_guides {block saved} {
  set restored 0
  dict for {name guides} $saved {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      put_guides $net $guides
      incr restored
    }
  }
  puts "ECO: guides restored on $restored nets"
}

# Return the signal nets with two pins or more and no guide
proc nets_without_guides {block} {
  set missing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend missing [$net getName]
    }
  }
  return $missing
}

# Count the markers in a router report
proc count_markers {report} {
  if {![file exists $report]} {
    error "the router wrote no report at $report"
  }
  set handle [open $report]
  set markers [llength [regexp -all -line -inline {^\s*violation type:} [read $handle]]]
  close $handle
  return $markers
}

# Route every signal net again in detail along its guides
# Over kept wires the router stops with DRT-1231 (a pin without access
# point) on nets that the ECO did not touch, when it rips up a kept wire on
# a cell whose other pins were rerouted. Every signal wire is destroyed
# instead, and the router follows the guides of every net. Returns the
# marker count.
proc reroute_all {block report_dir} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  destroy_wires $block $names
  set drc_report [file join $report_dir eco_route_drc.rpt]
  file delete $drc_report
  detailed_route -verbose 1 -output_drc $drc_report
  set markers [count_markers $drc_report]
  puts "router_violations $markers after the ECO"
  return $markers
}

# Resize and buffer a routed block, fill it again and route it again
# The session holds the libraries, the routed database with its design
# rules, the extracted parasitics at each corner and the constraints.
# Returns the router's marker count.
proc resize_routed {block margin report_dir} {
  set snapshot [eco_snapshot $block]
  set fill [fill_snapshot $block]
  set guides [save_guides $block]
  remove_fillers
  load_guides $guides [file join $report_dir eco_guides.txt]
  global_route -start_incremental

  # Repair setup up to the margin
  repair_setup_routed $margin
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set changes [eco_changes $block $snapshot]
  report_changes "after repair" $changes

  # Legalize the new and resized cells and route their nets globally
  legalize_only $block [concat [dict get $changes added] [dict get $changes resized]]
  global_route -end_incremental
  restore_guides $block $guides
  set changes [eco_changes $block $snapshot]
  report_changes "after legalization" $changes
  set missing [nets_without_guides $block]
  if {[llength $missing]} {
    error "[llength $missing] nets have no guide, first [lindex $missing 0]"
  }

  # Fill again, check the rows and join the new cells to the supplies
  refill $block $fill $snapshot $changes
  check_placement -verbose
  global_connect

  # Route in detail
  set markers [reroute_all $block $report_dir]

  # Check for opens
  if {![design_is_routed -verbose]} {
    error "the ECO left unrouted nets"
  }
  return $markers
}

