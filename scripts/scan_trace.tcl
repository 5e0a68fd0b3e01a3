# Scan chain tracing
source [file dirname [file normalize [info script]]]/scan_util.tcl

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Loads and ports that a net reaches through buffers: {iterms bterms}
proc buffered_loads {net} {
  set iterms {}
  set bterms [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [buffered_loads [[$inst findITerm Y] getNet]] more_iterms more_bterms
      lappend iterms {*}$more_iterms
      lappend bterms {*}$more_bterms
    } else {
      lappend iterms $iterm
    }
  }
  return [list $iterms $bterms]
}

# Follow one chain from its scan_in port
# A flop is entered at SI and left at QN, a tile macro at scan_in[i] and left
# at scan_out[i]. The trace stops where the net reaches no scan input or more
# than one, and returns the elements ({flop inst} or {tile inst i}), the
# number of scan inputs at the stop and the ports reached there.
proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set seen {}
  set next {}
  set ports {}
  while {$net ne "NULL"} {
    lassign [buffered_loads $net] iterms bterms
    set ports [lmap bterm $bterms {$bterm getName}]
    set next {}
    foreach iterm $iterms {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        lappend next [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend next [list tile $inst $index]
      }
    }
    if {[llength $next] != 1 || [dict exists $seen [lindex $next 0]]} {
      break
    }
    set element [lindex $next 0]
    dict set seen $element 1
    lappend elements $element
    lassign $element kind inst index
    if {$kind eq "flop"} {
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
    set ports {}
  }
  return [list $elements [llength $next] $ports]
}

# Number of chains, from the scan_in ports
proc port_chains {block} {
  set count 0
  while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} {
    incr count
  }
  return $count
}
