# Port registers

# Ports within depth cells of a pin, each with the fanout on the way
# Forward walks from an output pin toward output ports, otherwise from an
# input pin back toward input ports. Macros and registers end the walk, so
# that a scan path through the next register does not count.
proc ports_near {iterm forward depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm [llength [$net getITerms]]]
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$other isOutputSignal] == $forward || [$master isBlock] || [$master isSequential]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] == $forward && [$pin getSigType] eq "SIGNAL"} {
        foreach entry [ports_near $pin $forward [expr {$depth - 1}]] {
          lappend found [list [lindex $entry 0] [expr {[lindex $entry 1] + [llength [$net getITerms]]}]]
        }
      }
    }
  }
  return $found
}

# Registers that a port matching pattern reaches through at most four cells
# The registers are found from the ports, not by name, because synthesis
# names a register that drives a port after the port (dout_valid$_SDFF_PP0_).
# Each comes with the matching port nearest to it by fanout. forward 1 finds
# the registers that drive output ports, forward 0 those that input ports
# feed.
proc registers_at_ports {block pattern forward} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set pin [$inst findITerm [expr {$forward ? "QN" : "D"}]]
    if {$pin eq "NULL"} {
      continue
    }
    set ports {}
    foreach entry [ports_near $pin $forward 4] {
      if {[string match $pattern [[lindex $entry 0] getName]]} {
        lappend ports $entry
      }
    }
    if {[llength $ports]} {
      lappend found [list $inst [lindex [lsort -integer -index 1 $ports] 0 0]]
    }
  }
  return $found
}
