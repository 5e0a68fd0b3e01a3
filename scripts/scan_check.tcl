# Scan chain trace check
# Each chain is followed from its scan_in pin through buffers and SI to QN
# until its scan_out pin. Every scan flop must lie on exactly one chain, and
# every SE must hang on the scan enable through buffers alone.
source [file dirname [file normalize [info script]]]/scan_util.tcl

read_db $::env(HSC_IN)
set block [ord::get_db_block]
set failures 0

# Loads and ports that a net reaches through buffers: {iterms bterms}
proc fanout {net} {
  set iterms {}
  set bterms [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [fanout [[$inst findITerm Y] getNet]] more_iterms more_bterms
      lappend iterms {*}$more_iterms
      lappend bterms {*}$more_bterms
    } else {
      lappend iterms $iterm
    }
  }
  return [list $iterms $bterms]
}

# Net that drives a net through buffers
proc source_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Count the scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    dict set scan_flops [$inst getName] -1
  }
}
puts "Scan check: [dict size $scan_flops] scan flops in $::env(HSC_IN)"

# Follow every chain
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [fanout $net] iterms bterms
    set next {}
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set name [[lindex $next 0] getName]
    if {[dict get $scan_flops $name] >= 0} {
      puts "  $name is reached twice"
      incr failures
      break
    }
    dict set scan_flops $name $chain
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {[llength $next] > 1} {
    puts "  chain $chain forks after $length flops"
    incr failures
  }
  if {"scan_out\[$chain\]" ni [lmap bterm $bterms {$bterm getName}]} {
    puts "  chain $chain does not end at scan_out\[$chain\]"
    incr failures
  }
  puts "Scan check: chain $chain holds $length flops"
  incr chain
}

# Every flop on a chain, every SE on the scan enable
set enable [[$block findBTerm scan_en] getNet]
dict for {name chain_number} $scan_flops {
  if {$chain_number < 0} {
    puts "  $name is on no chain"
    incr failures
  }
  set se_net [[[$block findInst $name] findITerm SE] getNet]
  if {$se_net eq "NULL" || [source_net $se_net] ne $enable} {
    puts "  $name has SE off the scan enable"
    incr failures
  }
}

if {$failures} {
  puts "SCAN FAIL: $failures failures"
  exit 1
}
puts "SCAN PASS"
