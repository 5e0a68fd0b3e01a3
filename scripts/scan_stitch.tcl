# Scan chain stitching by location
# The scan flops are split by x into as many strips of equal count as there
# are chains, chain 0 westmost. Each chain runs down its strip from the top
# row, alternating direction from row to row, so its first flop sits near the
# pins. Every stage inverts, because SDFH has only QN, so a bench that shifts
# a pattern through sees it complemented after each odd number of flops. A
# flop whose name matches scan_last_exclude (a synchronizer's first stage) is
# moved to the head of its chain, so that no chain ends on it.
source [file dirname [file normalize [info script]]]/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [expr {round($row_height * $dbu)}]
if {![info exists scan_chain_count]} {
  set scan_chain_count 4
}
if {![info exists scan_last_exclude]} {
  set scan_last_exclude {*stage_first*}
}

# Output net of an instance's pin, made if the pin is open
proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x [expr {($y - [$core yMin]) / $row}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
puts "Scan stitch: $total flops in $scan_chain_count chains"

set report [open [file join $::env(HSC_REPORTS) scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {

  # Take this chain's strip and order it in a serpentine from the top row
  set first [expr {$chain * $total / $scan_chain_count}]
  set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set strip [lrange $flops $first $last]
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $strip]] {
    lappend rows([lindex $entry 2]) $entry
  }
  set westward 0
  foreach index [lsort -integer -decreasing [array names rows]] {
    set line $rows($index)
    if {$westward} {
      set line [lreverse $line]
    }
    lappend ordered {*}[lmap entry $line {lindex $entry 0}]
    set westward [expr {!$westward}]
  }
  array unset rows

  # Keep a synchronizer's first stage off the end
  set tail [lindex $ordered end]
  foreach pattern $scan_last_exclude {
    if {[string match $pattern [$tail getName]]} {
      set ordered [linsert [lrange $ordered 0 end-1] 0 $tail]
      break
    }
  }

  # Feed the first flop from scan_in, behind a port buffer
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inner [port_inner_net $block "scan_in\[$chain\]"]
  if {$inner eq $port_net} {
    set buffer [odb::dbInst_create $block [$db findMaster $port_driver] "scan_in_buffer_$chain"]
    set inner [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$core yMax] - $row}]
    $buffer setPlacementStatus PLACED
  }
  set previous $inner

  # Thread the chain
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [pin_net $block $inst QN]
  }

  # Drive scan_out from the last flop, in place of the tie-off
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $port_net]
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $port_net
    $driver disconnect
    set buffer [odb::dbInst_create $block [$db findMaster $port_driver] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [$driver_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  # Remove a tie cell that now drives nothing
  set tie_driver [net_driver $tie_net]
  if {$tie_driver ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [$tie_driver getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  # Record the chain
  set names [lmap inst $ordered {string map {\\ {}} [$inst getName]}]
  puts $report "chain $chain: [llength $names] flops, scan_in\[$chain\] -> [lindex $names 0] ... [lindex $names end] -> scan_out\[$chain\]"
  foreach name $names {
    puts $report "  $name"
  }
  puts "Scan stitch: chain $chain has [llength $ordered] flops"
}
close $report
