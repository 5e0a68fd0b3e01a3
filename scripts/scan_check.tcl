# Scan chain check
source [file dirname [file normalize [info script]]]/scan_trace.tcl

# Read the database, unless a self-test has already loaded a changed copy
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(HSC_IN)
}
set block [ord::get_db_block]
set failures 0
array set reported {}

# Count a failure and print the first few of each kind
proc failure {kind text} {
  global failures reported
  incr failures
  if {[incr reported($kind)] <= 5} {
    puts "  $text"
  }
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

# Sort the instances
set scan_flops {}
set tiles {}
set enable_pins {}
set non_scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$inst findITerm "scan_in\[0\]"] ne "NULL"} {
      lappend tiles $inst
      lappend enable_pins [$inst findITerm scan_en]
    }
  } elseif {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    dict set scan_flops [$inst getName] -1
    lappend enable_pins [$inst findITerm SE]
  } elseif {[$inst findITerm SE] ne "NULL"} {
    lappend enable_pins [$inst findITerm SE]
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
    failure non-scan "[$inst getName] is a [$master getName], not a scan flop"
    incr non_scan
  }
}
puts "Scan check: [dict size $scan_flops] scan flops, $non_scan other flops and latches,\
  [llength $tiles] tile macros in [$block getName]"

# Clock of each chain: the tile's four, or the top's eight clk chains and one hclk chain
if {[llength $tiles]} {
  set chain_clocks {clk clk clk clk clk clk clk clk hclk}
} else {
  set chain_clocks {clk clk clk clk}
}
set chain_count [port_chains $block]
if {$chain_count != [llength $chain_clocks]} {
  failure count "[$block getName] has $chain_count chains, not [llength $chain_clocks]"
}

# Last flop of a chain must not be a synchronizer's first stage
set first_stage *stage_first*

# Trace the tile's own chains for their lengths and last flops
# A top chain counts the flops of every tile chain it passes, and its last
# flop lies inside the tile when it leaves a tile for its scan_out.
set tile_chains 0
if {[llength $tiles]} {
  set tile_master [[[lindex $tiles 0] getMaster] getName]
  if {![info exists ::env(HSC_TILE_ODB)] || ![file exists $::env(HSC_TILE_ODB)]} {
    failure tile "no tile database in HSC_TILE_ODB to count the tile's chains"
  } else {
    set tile_db [odb::dbDatabase_create]
    odb::read_db $tile_db $::env(HSC_TILE_ODB)
    set tile_block [[$tile_db getChip] getBlock]
    if {[$tile_block getName] ne $tile_master} {
      failure tile "$::env(HSC_TILE_ODB) holds [$tile_block getName], not $tile_master"
    }
    set tile_chains [port_chains $tile_block]
    for {set index 0} {$index < $tile_chains} {incr index} {
      lassign [trace_chain $tile_block $index] elements forks ports
      if {$forks != 0 || "scan_out\[$index\]" ni $ports} {
        failure tile "tile chain $index breaks after [llength $elements] flops in $::env(HSC_TILE_ODB)"
      }
      set tile_length($index) [llength $elements]
      set tile_last($index) [expr {[llength $elements] ? [[lindex $elements end 1] getName] : ""}]
    }
    puts "Scan check: tile chains of $::env(HSC_TILE_ODB) hold\
      [join [lmap index [lsort -integer [array names tile_length]] {set tile_length($index)}] {, }] flops"
    odb::dbDatabase_destroy $tile_db
  }
}

# Follow every chain
set threaded {}
set clk_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $block $chain] elements forks ports
  set length 0
  set own 0
  set clocks {}
  set passed {}
  set last ""
  foreach element $elements {
    lassign $element kind inst index
    set name [$inst getName]
    if {$kind eq "flop"} {
      if {![dict exists $scan_flops $name]} {
        failure enable "$name is on chain $chain without an SE pin"
      } elseif {[dict get $scan_flops $name] >= 0} {
        failure twice "$name is on chains [dict get $scan_flops $name] and $chain"
      }
      dict set scan_flops $name $chain
      incr own
      incr length
      set last $name
      set clock [clock_root [$inst findITerm CLK]]
    } else {
      if {[dict exists $threaded "$name $index"]} {
        failure twice "$name chain $index is on chains [dict get $threaded "$name $index"] and $chain"
      }
      dict set threaded "$name $index" $chain
      lappend passed "$name/$index"
      if {[info exists tile_length($index)]} {
        incr length $tile_length($index)
        set last "$name/$tile_last($index)"
      } else {
        failure tile "$name has no chain $index in the tile database"
        set last ""
      }
      set clock [clock_root [$inst findITerm clk]]
    }
    if {$clock eq ""} {
      set clock none
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }

  # Judge the ends, the clock and the last flop
  if {$forks > 1} {
    failure fork "chain $chain forks into $forks scan inputs after $length flops"
  } elseif {"scan_out\[$chain\]" ni $ports} {
    failure end "chain $chain stops after $length flops, not at scan_out\[$chain\]"
  }
  set expected [lindex $chain_clocks $chain]
  if {[llength $clocks] != 1} {
    failure clock "chain $chain mixes clocks [join $clocks {, }]"
  } elseif {$clocks ne $expected} {
    failure clock "chain $chain runs on $clocks, not on $expected"
  }
  if {[string match $first_stage $last]} {
    failure last "chain $chain ends on the synchronizer stage $last"
  }
  if {[llength $passed] && [llength [lsort -unique [lmap segment $passed {file dirname $segment}]]] != 1} {
    failure tile "chain $chain passes chains of several tiles: [join $passed {, }]"
  }
  if {$expected eq "clk"} {
    lappend clk_lengths $length
  }
  set through [expr {[llength $passed] ? ", tile chains [join $passed {, }]" : ""}]
  puts "Scan check: chain $chain on [join $clocks /] holds $length flops ($own own$through), last $last"
}

# Balance the clk chains within 10%
if {[llength $clk_lengths]} {
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  set longest [tcl::mathfunc::max {*}$clk_lengths]
  set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  puts [format "Scan check: clk chains hold %d to %d flops, %.1f%% apart" $shortest $longest $spread]
  if {$spread > 10.0} {
    failure balance [format "clk chains are %.1f%% apart, over 10%%" $spread]
  }
}

# Every flop and every tile chain on a chain
dict for {name chain} $scan_flops {
  if {$chain < 0} {
    failure lost "$name is on no chain"
  }
}
foreach tile $tiles {
  for {set index 0} {$index < $tile_chains} {incr index} {
    if {![dict exists $threaded "[$tile getName] $index"]} {
      failure lost "[$tile getName] chain $index is on no chain"
    }
  }
}

# Every scan enable on scan_en through buffers
set enable [[$block findBTerm scan_en] getNet]
set sources [dict create NULL NULL]
foreach iterm $enable_pins {
  set net [$iterm getNet]
  if {![dict exists $sources $net]} {
    dict set sources $net [source_net $net]
  }
  if {[dict get $sources $net] ne $enable} {
    failure enable "[[$iterm getInst] getName] has [[$iterm getMTerm] getName] off scan_en"
  }
}
puts "Scan check: [llength $enable_pins] scan enable pins"

foreach kind [lsort [array names reported]] {
  if {$reported($kind) > 5} {
    puts "  ... [expr {$reported($kind) - 5}] more of kind $kind"
  }
}
if {$failures} {
  puts "SCAN FAIL: $failures failures"
  exit 1
}
puts "SCAN PASS"
