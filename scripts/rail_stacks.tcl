# Via stacks on the top's supply rails
if {![info exists ::env(HSC_IN)] || ![file isfile $::env(HSC_IN)]} {
  puts "FAIL rail stacks: no database in HSC_IN"
  exit 1
}
read_db $::env(HSC_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Rail stacks of [$block getName] in $::env(HSC_IN)"

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Find the spine band between the south and north macros
# Each column of macros counts with its edge nearest the middle, so the band
# takes in the rows beside the SRAMs as well as the spine between the tiles.
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
array set south {}
array set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [$box xMin]
  if {[$box yMax] < $die_middle} {
    if {![info exists south($column)] || [$box yMax] > $south($column)} {
      set south($column) [$box yMax]
    }
  } elseif {![info exists north($column)] || [$box yMin] < $north($column)} {
    set north($column) [$box yMin]
  }
}
if {![array size south] || ![array size north]} {
  puts "FAIL rail stacks: no macros on both sides of the spine"
  exit 1
}
set band_y0 [tcl::mathfunc::min {*}[lmap {column edge} [array get south] {set edge}]]
set band_y1 [tcl::mathfunc::max {*}[lmap {column edge} [array get north] {set edge}]]
puts [format "Spine band from %.3f to %.3f um" [um $band_y0] [um $band_y1]]
puts "net  rail_um  stacks  segments (x_um stacks farthest_um)"

# Allow two strap pitches between a rail point and its nearest stack
# The core grid puts a strap pair every 2.7 um, which leaves no point of a
# rail more than 2.71 um from a stack, even in the tile channels.
set limit [expr {round(5.4 * $dbu)}]

# Collect the M2 rails and the V2 to V4 cuts of each supply net
# A stack is a V2, a V3 and a V4 at one point of an M2 rail.
set rail_count 0
set checked 0
set failing {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  array unset rails
  array unset cuts
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom in {M2 M3 M4}} {
          lassign [$box getViaXY] x y
          set cuts($bottom,$x,$y) 1
          if {$bottom eq "M2"} {
            lappend cuts($y) $x
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDX] > [$box getDY]} {
        lappend rails([expr {([$box yMin] + [$box yMax]) / 2}]) [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Measure each rail segment's farthest point from a stack
  foreach y [lsort -integer [array names rails]] {
    incr rail_count
    set stacks {}
    if {[info exists cuts($y)]} {
      foreach x $cuts($y) {
        if {[info exists cuts(M3,$x,$y)] && [info exists cuts(M4,$x,$y)]} {
          lappend stacks $x
        }
      }
    }
    set stacks [lsort -integer -unique $stacks]
    set parts {}
    foreach segment [lsort -integer -index 0 $rails($y)] {
      lassign $segment x0 x1
      incr checked
      set inside {}
      foreach x $stacks {
        if {$x >= $x0 && $x <= $x1} {
          lappend inside $x
        }
      }
      if {[llength $inside]} {
        set farthest [expr {max([lindex $inside 0] - $x0, $x1 - [lindex $inside end])}]
        foreach left [lrange $inside 0 end-1] right [lrange $inside 1 end] {
          set farthest [expr {max($farthest, ($right - $left) / 2)}]
        }
      } else {
        set farthest [expr {$x1 - $x0}]
      }
      lappend parts [format "%.1f-%.1f %d %.2f" [um $x0] [um $x1] [llength $inside] [um $farthest]]
      if {![llength $inside] || $farthest > $limit} {
        lappend failing [format "%s at y %.3f, x %.1f to %.1f: %d stacks, %.2f um from the nearest" \
          $net_name [um $y] [um $x0] [um $x1] [llength $inside] [um $farthest]]
      }
    }
    if {$y > $band_y0 && $y < $band_y1} {
      puts [format "%-4s %8.3f %4d  %s" $net_name [um $y] [llength $stacks] [join $parts ", "]]
    }
  }
}

# Report the rails beyond the limit anywhere in the core
if {!$rail_count} {
  puts "FAIL rail stacks: no M2 rails on the supply nets"
  exit 1
}
puts "Rail stacks: $rail_count rails in $checked segments"
foreach line $failing {
  puts "  $line"
}
if {[llength $failing]} {
  puts "FAIL rail stacks: [llength $failing] segments farther than 5.4 um from a stack"
  exit 1
}
puts "PASS rail stacks: every segment within 5.4 um of a stack"
