# Bit-slice register placement
# The sample, delay-line, coefficient and spur registers stand in columns of
# one register a row, bit 0 at the top, and stay fixed. Columns are 1.728 um
# apart, so that any SDFH size fits when repair upsizes a register.

# Register columns of the tile
# Each entry: label, register names, bits per column, columns, anchor. A
# register that drives a port directly may carry the port's name after
# synthesis, so that name is listed after the register's own. A column holds
# bits c*bits to c*bits+bits-1 of the register. A group anchored on pins is
# centred under them, just below the pin margin. The delay line is centred
# in the core, stage 0 westmost.
set bitslice_groups {
  {phase_a_phase {ph_a_phase_q} 32 1 {pins ph_*}}
  {phase_a_step {ph_a_step_q} 32 1 {pins ph_*}}
  {phase_b_phase {ph_b_phase_q} 32 1 {pins ph_*}}
  {phase_b_step {ph_b_step_q} 32 1 {pins ph_*}}
  {residual {res_data_q} 16 1 {pins res_*}}
  {coefficient_re {coef_re_q coef_re} 18 1 {pins coef_*}}
  {coefficient_im {coef_im_q coef_im} 18 1 {pins coef_*}}
  {spur {spur_q spur_data} 16 4 {pins spur_data*}}
  {trig_delay {trig_delay_q} 112 9 {core}}
}
set bitslice_pitch 1.728
set bitslice_reserve 1.674
set bitslice_top_gap_rows 4

# Bit index of a register bit's instance, or -1
proc bitslice_bit {register name} {
  set plain [string map {\\ {}} $name]
  if {[regexp "^[string map {. \\.} $register]\\\[(\\d+)\\\]\$" $plain -> bit]} {
    return $bit
  }
  return -1
}

# Columns in order: label, instances in bit order, x of the column in DBU, y of bit 0 in DBU
proc bitslice_columns {block} {
  global bitslice_groups bitslice_pitch bitslice_top_gap_rows row_height
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($bitslice_pitch * $dbu)}]
  set row [expr {round($row_height * $dbu)}]

  # Index the register bits by group label
  array set bits {}
  foreach inst [$block getInsts] {
    foreach group $bitslice_groups {
      lassign $group label names
      foreach name $names {
        set bit [bitslice_bit $name [$inst getName]]
        if {$bit >= 0} {
          set bits($label,$bit) $inst
          break
        }
      }
    }
  }

  # Collect the anchors' groups, so that groups sharing pins stand side by side
  set anchors {}
  foreach group $bitslice_groups {
    lassign $group label names size count anchor
    dict lappend anchors $anchor $group
  }

  set columns {}
  dict for {anchor groups} $anchors {
    set width 0
    foreach group $groups {
      incr width [lindex $group 3]
    }
    if {[lindex $anchor 0] eq "pins"} {
      set sum 0
      set number 0
      foreach bterm [$block getBTerms] {
        if {[string match [lindex $anchor 1] [$bterm getName]]} {
          set box [$bterm getBBox]
          incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
          incr number
        }
      }
      if {$number == 0} {
        error "bit-slice anchor [lindex $anchor 1] matches no pin"
      }
      set centre [expr {$sum / $number}]
      set top [expr {[$core yMax] - ($bitslice_top_gap_rows + 1) * $row}]
    } else {
      set centre [expr {([$core xMin] + [$core xMax]) / 2}]
      set tallest 0
      foreach group $groups {
        set tallest [expr {max($tallest, [lindex $group 2])}]
      }
      set top [expr {([$core yMin] + [$core yMax]) / 2 + $tallest * $row / 2}]
    }
    set x [expr {$centre - $width * $pitch / 2}]
    foreach group $groups {
      lassign $group label names size count
      for {set column 0} {$column < $count} {incr column} {
        set insts {}
        for {set bit 0} {$bit < $size} {incr bit} {
          set index [expr {$column * $size + $bit}]
          if {![info exists bits($label,$index)]} {
            error "bit-slice register [lindex $names 0]\[$index\] is missing"
          }
          lappend insts $bits($label,$index)
        }
        if {[info exists bits($label,[expr {$count * $size}])]} {
          error "bit-slice register [lindex $names 0] has more than [expr {$count * $size}] bits"
        }
        lappend columns [list "$label.$column" $insts $x $top]
        incr x $pitch
      }
    }
  }
  return $columns
}

# Row that holds a y, or NULL
proc bitslice_row {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# Intended site of every scripted register: name -> {x y orientation}
proc bitslice_sites {block} {
  global row_height site_width bitslice_reserve
  set dbu [$block getDbUnitsPerMicron]
  set row [expr {round($row_height * $dbu)}]
  set site [expr {round($site_width * $dbu)}]
  set core [$block getCoreArea]

  # Taps and endcaps in the way
  set blocked {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match *WELLTAP $type] || [string match ENDCAP* $type]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set sites {}
  foreach column [bitslice_columns $block] {
    lassign $column label insts x top
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set top [expr {[$core yMin] + (($top - [$core yMin]) / $row) * $row}]

    # Move the column east to the first x where no register meets a tap
    # The widest scan flop is reserved, so that the sites stay the same
    # whatever size repair gives a register.
    set width [expr {round($bitslice_reserve * $dbu)}]
    set bottom [expr {$top - ([llength $insts] - 1) * $row}]
    set clear 0
    while {!$clear} {
      set clear 1
      foreach box $blocked {
        lassign $box xmin ymin xmax ymax
        if {$xmin < $x + $width && $xmax > $x && $ymin < $top + $row && $ymax > $bottom} {
          set x $xmax
          set clear 0
        }
      }
    }
    if {$x + $width > [$core xMax]} {
      error "bit-slice column $label does not fit in the core"
    }
    lappend blocked [list $x $bottom [expr {$x + $width}] [expr {$top + $row}]]

    set y $top
    foreach inst $insts {
      set found [bitslice_row $block $y]
      if {$found eq "NULL"} {
        error "bit-slice column $label leaves the rows at y $y"
      }
      dict set sites [$inst getName] [list $x $y [$found getOrient] $label]
      incr y [expr {-$row}]
    }
  }
  return $sites
}

# Place and fix every scripted register
proc bitslice_place {block} {
  set sites [bitslice_sites $block]
  dict for {name site} $sites {
    lassign $site x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts "Bit-slice placement: [dict size $sites] registers fixed"
  return $sites
}
