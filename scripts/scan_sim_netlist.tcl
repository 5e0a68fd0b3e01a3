# Scan chain trace and netlist for simulation
read_db $::env(HSC_IN)
set block [ord::get_db_block]
set failures 0

# Read the tile chains that a top chain passes through
array set tile_length {}
array set tile_inversion {}
if {[info exists ::env(HSC_TILE_CHAINS)] && $::env(HSC_TILE_CHAINS) ne ""} {
  set file [open $::env(HSC_TILE_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+) inversion (\d)$} $line -> chain length inversion]} {
      set tile_length($chain) $length
      set tile_inversion($chain) $inversion
    }
  }
  close $file
}

# Scan endpoints that a net reaches through buffers and inverters
proc scan_loads {net inversion} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] "" $inversion]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list macro $inst $pin $inversion]
      }
      continue
    }
    if {$pin eq "SI"} {
      lappend found [list flop $inst SI $inversion]
      continue
    }
    set cell [$master getName]
    if {$pin ne "A" || ![regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      continue
    }
    set output NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal]} {
        set output [$candidate getNet]
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    if {[string match *INV* $cell]} {
      lappend found {*}[scan_loads $output [expr {!$inversion}]]
    } else {
      lappend found {*}[scan_loads $output $inversion]
    }
  }
  return $found
}

# Count the scan flops
set flop_total 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL"} {
    incr flop_total
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    incr macro_count
  }
}
puts "Trace: $flop_total scan flops and $macro_count tile macros in [$block getName]"

# Follow every chain from scan_in through SI and QN, and through the tile
# macros' own chains, to scan_out
set chains_file [open $::env(HSC_CHAINS) w]
set visited [dict create]
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversion 0
  set own {}
  set segments {}
  set end ""
  while {1} {
    set next [scan_loads $net $inversion]
    if {[llength $next] != 1} {
      puts "Trace: chain $chain reaches [llength $next] scan endpoints after $length flops: [lmap entry $next {lindex $entry 0}]"
      incr failures
      break
    }
    lassign [lindex $next 0] kind object pin inversion
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "macro"} {
      set index [string trimright [string range $pin 8 end] "\]"]
      if {![info exists tile_length($index)]} {
        puts "Trace: no tile chain $index for [$object getName]"
        incr failures
        break
      }
      incr length $tile_length($index)
      set inversion [expr {$inversion ^ $tile_inversion($index)}]
      lappend segments "[$object getName]/$index"
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
      if {$net eq "NULL"} {
        puts "Trace: [$object getName] scan_out\[$index\] is open"
        incr failures
        break
      }
      continue
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      puts "Trace: chain $chain meets $name a second time"
      incr failures
      break
    }
    dict set visited $name $chain
    lappend own $object
    incr length
    set inversion [expr {!$inversion}]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "Trace: $name has an open QN"
      incr failures
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "Trace: chain $chain ends at '$end', not at scan_out\[$chain\]"
    incr failures
  }
  set chain_flops($chain) $own
  puts $chains_file "chain $chain length $length inversion $inversion"
  set through ""
  if {[llength $segments] > 0} {
    set through " through tile chains [join $segments { }]"
  }
  puts "Trace: chain $chain has $length flops, [llength $own] own$through, inversion $inversion"
  incr chain
}
close $chains_file
set chain_count $chain

# Every own flop on a chain
if {[dict size $visited] != $flop_total} {
  puts "Trace: [expr {$flop_total - [dict size $visited]}] of $flop_total scan flops are on no chain"
  incr failures
}

# Every clock gate's test enable on scan_en, through buffers alone
set enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $enable} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $enable} {
    puts "Trace: clock gate [$inst getName] has SE off scan_en"
    incr failures
  }
}
puts "Trace: $gates clock gates checked for SE on scan_en"

# Break or cross chains in the self-test copy
# The chains file above stays as traced, so that the simulation of the copy
# is judged against the stitched design.
set change [expr {[info exists ::env(HSC_CHANGE)] ? $::env(HSC_CHANGE) : "none"}]
if {$change eq "break"} {
  set chain [expr {$chain_count > 1 ? 1 : 0}]
  set victim [lindex $chain_flops($chain) [expr {[llength $chain_flops($chain)] / 2}]]
  [$victim findITerm SI] disconnect
  puts "Change: chain $chain broken at SI of [$victim getName]"
} elseif {$change eq "swap"} {
  set first_chain 2
  set second_chain [expr {$chain_count > 6 ? 5 : 3}]
  set first [lindex $chain_flops($first_chain) [expr {[llength $chain_flops($first_chain)] / 2}]]
  set second [lindex $chain_flops($second_chain) [expr {[llength $chain_flops($second_chain)] / 3}]]
  set first_net [[$first findITerm SI] getNet]
  set second_net [[$second findITerm SI] getNet]
  [$first findITerm SI] disconnect
  [$second findITerm SI] disconnect
  [$first findITerm SI] connect $second_net
  [$second findITerm SI] connect $first_net
  puts "Change: SI of [$first getName] (chain $first_chain) and [$second getName] (chain $second_chain) swapped"
} elseif {$change ne "none"} {
  puts "Change: unknown change '$change'"
  incr failures
}

# Write the netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HSC_NETLIST)
puts "Netlist: $::env(HSC_NETLIST)"

if {$failures} {
  puts "Trace: FAIL, $failures failures"
  exit 1
}
puts "Trace: PASS, $chain_count chains"
