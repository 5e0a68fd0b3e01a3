# Clock tree adjustments after the tree builder

# Follow a clock net up through buffers to its root
# Returns 0 where the way up passes a clock gate or any cell with more than
# one input.
proc on_free_clock {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Registers below a clock net, through buffers and inverters
proc branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [$inst getName]
      continue
    }
    set inputs 0
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [$other getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$other isInputSignal]} {
        incr inputs
      } elseif {[$other isOutputSignal]} {
        lappend outputs [$other getNet]
      }
    }
    if {$inputs == 1} {
      foreach output $outputs {
        lappend found {*}[branch_registers $output]
      }
    }
  }
  return $found
}

# Clock arrival of clk at a pin at the slow corner, in ps
proc clock_arrival_ps {pin_name} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Move every clock gate to the tree level that lines up its registers
# The tree builder treats clock gates as macro sinks and does not balance
# their branches against the register tree, so gated registers arrive tens
# to hundreds of picoseconds early. Each gate is moved to the free-running
# tree net within max_um whose arrival plus the gate's own branch delay
# comes nearest the free-running registers' mean arrival at the slow corner.
# The constraints must have been read with the tree built.
proc align_clock_gates {block root buffers {max_um 80}} {
  set latency {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set latency [get_full_name [$pin instance]] [expr {[dict get $corners slow] * 1e12}]
  }

  # Find the gates and the registers behind them
  set gates {}
  set behind_gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers [branch_registers [[$inst findITerm GCLK] getNet]]
      lappend gates [list $inst $registers]
      foreach name $registers {
        dict set behind_gates $name 1
      }
    }
  }

  # Take the mean arrival of the free-running registers
  set free_times {}
  dict for {name time} $latency {
    if {![dict exists $behind_gates $name]} {
      lappend free_times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$free_times] / [llength $free_times]}]
  puts [format "Clock gates: %d free-running registers, mean arrival %.1f ps" [llength $free_times] $mean]

  # Collect the free-running tree nets with their arrivals
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $buffers} {
      continue
    }
    if {[on_free_clock $net $root]} {
      set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      lappend tree_nets [list $net [$driver getInst] [clock_arrival_ps $name]]
    }
  }

  # Move each gate
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $gates {
    lassign $entry inst registers
    set times {}
    foreach name $registers {
      if {[dict exists $latency $name]} {
        lappend times [dict get $latency $name]
      } else {
        lappend times [clock_arrival_ps $name/CLK]
      }
    }
    if {![llength $times]} {
      error "no registers behind [$inst getName]"
    }
    set branch [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [clock_arrival_ps "[$inst getName]/CLK"]}]
    set target [expr {$mean - $branch}]
    lassign [$inst getLocation] x y
    set best ""
    set best_error 1e30
    foreach candidate $tree_nets {
      lassign $candidate net driver arrival
      lassign [$driver getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $max_um * $dbu} {
        continue
      }
      if {abs($arrival - $target) < $best_error} {
        set best $net
        set best_error [expr {abs($arrival - $target)}]
      }
    }
    if {$best eq ""} {
      error "no free-running clock net within $max_um um of [$inst getName]"
    }
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "Clock gates: %s from %s to %s, branch %.1f ps, target %.1f ps, off by %.1f ps" \
      [$inst getName] [$old getName] [$best getName] $branch $target $best_error]
  }
}

# Split the clock leaves whose registers lie far from their buffer
# Registers more than max_um from their leaf buffer move to a copy of that
# buffer, fed from the same net and placed at their centre, one copy for
# those east of the buffer and one for those west. Returns the copies made.
proc split_far_leaves {block buffers max_um} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($max_um * $dbu)}]
  set groups {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] ni $buffers} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $buffer || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) > $limit} {
        dict lappend far [expr {$x > $buffer_x ? "east" : "west"}] $iterm
      }
    }
    dict for {side iterms} $far {
      lappend groups [list $buffer $iterms]
    }
  }

  set copies 0
  foreach group $groups {
    lassign $group buffer iterms
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    set copy [odb::dbInst_create $block [$buffer getMaster] clock_split_buffer_$copies]
    set net [odb::dbNet_create $block clock_split_$copies]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    puts [format "Clock tree: %d registers of %s moved to %s" $count [$buffer getName] [$copy getName]]
    incr copies
  }
  return $copies
}
