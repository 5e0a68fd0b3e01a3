# Top scan stitching by location
# The RTL threads each tile's four chains from scan_in[j] to scan_out[j]. The
# top's clk flops are split into eight groups of equal count that follow the
# tile grid (four strips by x, each halved by y, south for tile j and north
# for tile j + 4), and each group is spliced between tile j's last chain and
# scan_out[j], so the eight clk chains differ by at most one flop besides the
# tiles. Chain 8 threads every hclk flop from scan_in[8] to scan_out[8].
# Within a group the flops run in a serpentine over rows, from the tile edge
# outward. No chain ends on a synchronizer's first stage.
source [file normalize [file dirname [info script]]/../../scripts/scan_trace.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [expr {round($row_height * $dbu)}]

# Order flops in a serpentine over rows, starting from the row nearest start_y
proc serpentine {entries start_y} {
  global row core
  foreach entry $entries {
    lassign $entry inst x y
    set level [expr {abs($y - $start_y) / $row}]
    lappend rows($level) [list $inst $x]
  }
  set ordered {}
  set westward 0
  foreach level [lsort -integer [array names rows]] {
    set line [lsort -integer -index 1 $rows($level)]
    if {$westward} {
      set line [lreverse $line]
    }
    lappend ordered {*}[lmap entry $line {lindex $entry 0}]
    set westward [expr {!$westward}]
  }
  return $ordered
}

# Keep a synchronizer's first stage off the end of a chain
# The last flop also drives a scan output, so sign-off holds its clock
# arrival within 5% of the period of the registers' mean. Gated branches
# land furthest from that mean (an FFT flop 62 ps late in run top-06), so the
# free-running flop nearest the end is moved to the end.
proc safe_tail {ordered} {
  set tail [lindex $ordered end]
  if {[string match *stage_first* [$tail getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 $tail]
  }
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $ordered $index]
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {[string match *stage_first* [$inst getName]]} {
      continue
    }
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [concat [lreplace $ordered $index $index] [list $inst]]
    }
  }
  return $ordered
}

# Thread flops from a net and return the last flop's output net
proc thread {block ordered previous} {
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_QN"]
      $output connect $previous
    }
  }
  return $previous
}

# Drive a scan output port's buffer from a net, dropping a tie that it frees
proc drive_port {block port net} {
  set buffer [[net_driver [[$block findBTerm $port] getNet]] getInst]
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  set tie [net_driver $old]
  if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] \
      && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $old
  }
}

# Sort the top's scan flops by domain
set clk_flops {}
set hclk_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set root [clock_root [$inst findITerm CLK]]
  switch -- $root {
    clk {lappend clk_flops [list $inst $x $y]}
    hclk {lappend hclk_flops [list $inst $x $y]}
    default {error "scan flop [$inst getName] has no clock port behind it"}
  }
}
puts "Scan stitch: [llength $clk_flops] clk flops, [llength $hclk_flops] hclk flops"

set report [open [file join $::env(HSC_REPORTS) scan_chains.txt] w]
set tiles [macros_of $block $tile_master]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Split the clk flops into four strips by x and each strip into halves by y
set by_x [lsort -integer -index 1 $clk_flops]
set total [llength $by_x]
for {set column 0} {$column < 4} {incr column} {
  set strip [lrange $by_x [expr {$column * $total / 4}] [expr {($column + 1) * $total / 4 - 1}]]
  set by_y [lsort -integer -index 2 $strip]
  set half [expr {[llength $by_y] / 2}]
  set groups [list $column [lrange $by_y 0 [expr {$half - 1}]] [expr {$column + 4}] [lrange $by_y $half end]]
  foreach {chain group} $groups {

    # Splice the group between the tile's last chain and the port
    set tile [lindex $tiles $chain]
    set tile_net [[$tile findITerm "scan_out\[3\]"] getNet]
    set ordered [safe_tail [serpentine $group $spine_y]]
    set last [thread $block $ordered $tile_net]
    drive_port $block "scan_out\[$chain\]" $last
    puts $report "chain $chain: [$tile getName] then [llength $ordered] top flops, [[lindex $ordered 0] getName] ... [[lindex $ordered end] getName]"
    puts "Scan stitch: chain $chain has [$tile getName] and [llength $ordered] top flops"
  }
}

# Thread the hclk domain from scan_in[8], behind a port buffer
set port_net [[$block findBTerm "scan_in\[8\]"] getNet]
set inner [port_inner_net $block "scan_in\[8\]"]
if {$inner eq $port_net} {
  set buffer [odb::dbInst_create $block [$db findMaster $port_driver] "scan_in_buffer_8"]
  set inner [odb::dbNet_create $block "scan_in_buffered_8"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $inner
  set pin_box [[lindex [[$block findBTerm "scan_in\[8\]"] getBPins] 0] getBBox]
  $buffer setLocation [$core xMin] [expr {[$core yMin] + ([$pin_box yMin] - [$core yMin]) / $row * $row}]
  $buffer setPlacementStatus PLACED
}
set ordered [safe_tail [serpentine $hclk_flops $spine_y]]
set last [thread $block $ordered $inner]
drive_port $block "scan_out\[8\]" $last
puts $report "chain 8: [llength $ordered] hclk flops, [[lindex $ordered 0] getName] ... [[lindex $ordered end] getName]"
puts "Scan stitch: chain 8 has [llength $ordered] hclk flops"
close $report
