# Top clock tree and repair
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl

set scripts_dir [file normalize [file dirname [info script]]/../../scripts]
set report_dir $::env(HSC_REPORTS)
source $scripts_dir/clock_gates.tcl
source $scripts_dir/clock_groups.tcl

read_libraries
read_macro_libraries
read_db $::env(HSC_IN)
read_constraints
set_design_rules $top_signal_layer
set block [ord::get_db_block]

# Estimate the clock on M6
# Global routing lets the clock use M4 and up (grt.tcl). Held to M6 and M7
# there, it took the spine's horizontal tracks from the tile buses, and
# top-13's tree database read -649.0 ps before repair against -148.2 ps.
set_routing_layers -signal M2-$top_signal_layer -clock M6-$top_signal_layer
set_wire_rc -clock -layer M6

# Take the SRAMs off the clock before the tree is built
# The builder puts macros on a tree of their own and clocked an SRAM 150 ps
# ahead of the FFT flops that feed it. The SRAMs are hung on the register
# tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $tile_master} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}
puts "Clock tree: [llength $sram_clocks] SRAM clock pins held aside"

# Build the tree from LVT buffers
# The tiles stay on the tree as macro sinks. Their views carry the internal
# insertion delay (max_clock_tree_path), so the builder clocks each tile pin
# early by that much and the tile's flops line up with the top's.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

set root [[$block findBTerm clk] getNet]
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Move each clock gate to the tree level that lines up its registers
# The builder puts clock gates on the macro tree with the tiles, and that
# tree is clocked early by the tiles' insertion delay, so the gated
# registers came about 120 ps ahead of the rest and the gates' enables
# missed by 296 ps.
align_clock_gates $block $root $clock_buffers
detailed_placement
estimate_parasitics -placement

# Retap the gates whose registers still land off the free-running mean
# The alignment looks for a tap within 80 um only. The FFT gate's branch is
# about 195 ps deep under 1,039 registers, no tap that early lay that near,
# and its registers came about 165 ps after the rest (a trial of this
# stage). Such a gate tries the twelve tree nets, at any distance, whose
# arrival comes nearest its target, and keeps the one that brings its
# registers' mean nearest the free-running mean. A far tap reaches the gate
# through a repeater every 60 um. Wired directly, a tap 190 um away read
# 5.5 ps off here and 359 ps late at global route (top-14).
proc plain_name {name} {
  return [string map {\\ ""} $name]
}
proc mean_arrival {names} {
  set times [lmap name $names {clock_arrival_ps $name/CLK}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Time the tree again after a gate changed its tap
# Clock arrivals behind a reconnected gate are unknown until the timing is
# updated, which worst_slack forces.
proc retime_tree {} {
  estimate_parasitics -placement
  worst_slack -max
}

# Repeaters a tap needs to reach a pin, one every 60 um
proc repeater_count {block net pin} {
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  lassign [[$pin getInst] getLocation] x1 y1
  return [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / (60.0 * [$block getDbUnitsPerMicron]))}]
}

# Connect a pin to a tap through evenly spaced repeaters
proc connect_through_repeaters {block pin net master} {
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  lassign [[$pin getInst] getLocation] x1 y1
  set count [repeater_count $block $net $pin]
  set repeaters {}
  set input $net
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / ($count + 1)}]
    set name gate_repeater_[incr ::repeater_index]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    lappend repeaters $buffer
    set input $output
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $input
  return $repeaters
}

# Remove a trial's repeaters, last first
proc remove_repeaters {repeaters} {
  foreach buffer [lreverse $repeaters] {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
set repeater_index 0
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set repeater_delay 30.0

# Mean arrival of the free-running registers at SS and FF, and the free tree's taps
proc free_running {block root clock_buffers} {
  set behind {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach name [branch_registers [[$inst findITerm GCLK] getNet]] {
        dict set behind [plain_name $name] 1
      }
    }
  }
  set slow_times {}
  set fast_times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {![dict exists $behind [plain_name [get_full_name [$pin instance]]]]} {
      lappend slow_times [expr {[dict get $corners slow] * 1e12}]
      lappend fast_times [expr {[dict get $corners fast] * 1e12}]
    }
  }
  set taps {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    if {[regexp {^(tile_clock_buffer|sram_clock_buffer|gate_repeater)_} $name]} {
      continue
    }
    if {[[[$driver getInst] getMaster] getName] in $clock_buffers && [on_free_clock $net $root]} {
      lappend taps [list $net [clock_arrival_ps "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    }
  }
  return [list [llength $slow_times] [expr {[tcl::mathop::+ {*}$slow_times] / [llength $slow_times]}] \
    [expr {[tcl::mathop::+ {*}$fast_times] / [llength $fast_times]}] $taps]
}

# Retap each gate whose registers are more than 20 ps off the free-running mean
proc retap_gates {block root clock_buffers} {
  lassign [free_running $block $root $clock_buffers] count free_mean fast_mean taps
  puts [format "Clock gates: %d free-running registers, mean arrival %.1f ps" $count $free_mean]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set registers [branch_registers [[$inst findITerm GCLK] getNet]]
    set error [expr {[mean_arrival $registers] - $free_mean}]
    if {abs($error) <= 20.0} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set branch [expr {[mean_arrival $registers] - [clock_arrival_ps "[$inst getName]/CLK"]}]
    set target [expr {$free_mean - $branch}]
    set ranked {}
    foreach tap $taps {
      lassign $tap net arrival
      set count [repeater_count $block $net $clock_pin]
      lappend ranked [list $net [expr {abs($arrival + $count * $::repeater_delay - $target)}]]
    }
    set original [$clock_pin getNet]
    set old_repeaters {}
    set net $original
    while {[string match gate_repeater_* [[[$net getFirstOutput] getInst] getName]]} {
      set repeater [[$net getFirstOutput] getInst]
      lappend old_repeaters $repeater
      set net [[$repeater findITerm A] getNet]
    }
    set best $original
    set best_error $error
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 11] {
      set net [lindex $candidate 0]
      set repeaters [connect_through_repeaters $block $clock_pin $net $::repeater_master]
      retime_tree
      set trial [expr {[mean_arrival $registers] - $free_mean}]
      if {abs($trial) < abs($best_error)} {
        set best $net
        set best_error $trial
      }
      $clock_pin disconnect
      remove_repeaters $repeaters
    }
    if {$best eq $original} {
      $clock_pin connect $original
      set count 0
    } else {
      set count [llength [connect_through_repeaters $block $clock_pin $best $::repeater_master]]
      remove_repeaters [lreverse $old_repeaters]
    }
    retime_tree
    puts [format "Clock gates: %s retapped on %s through %d repeaters, registers %.1f ps off the mean, %.1f before" \
      [$inst getName] [$best getName] $count $best_error $error]
  }
}
retap_gates $block $root $clock_buffers
lassign [free_running $block $root $clock_buffers] count free_mean fast_mean taps

# Drive each SRAM's clock from a buffer beside its pin
# Hung on the nearest leaf net, whose drivers stood 66 to 90 um away, the
# SRAM clocks came 100 to 160 ps after their registers (run top-08), and
# hold repair at global route then met 2,330 endpoints, led by SRAM inputs.
# A buffer in the channel beside the pin keeps the edge sharp, and its input
# takes the tree net, among the eight nearest with an arrival 30 to 200 ps
# ahead of the mean, that brings the SRAM's clock nearest the free-running
# registers' mean. Both corners count, because the wire to the buffer is
# long and shifts less than the cells at FF: chosen at SS alone, the ring
# came 31 ps short of hold at FF (run top-09).
proc fast_arrival_ps {pin_name} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk fast] * 1e12}]
}
proc tap_buffer {taps buffer sink target target_fast {candidates 8}} {
  lassign [[sta::sta_to_db_pin [get_pins $sink]] getAvgXY] found pin_x pin_y
  set buffer_input [$buffer findITerm A]
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival
    if {$arrival > $target - 30.0 || $arrival < $target - 200.0} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend ranked [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set best ""
  set best_error 1e30
  foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$candidates - 1}]] {
    set net [lindex $candidate 0]
    if {[$buffer_input getNet] ne "NULL"} {
      $buffer_input disconnect
    }
    $buffer_input connect $net
    retime_tree
    set trial [expr {[clock_arrival_ps $sink] - $target}]
    set fast_error [expr {[fast_arrival_ps $sink] - $target_fast}]
    if {abs($fast_error) > abs($trial)} {
      set trial $fast_error
    }
    if {abs($trial) < abs($best_error)} {
      set best $net
      set best_error $trial
    }
  }
  if {$best eq ""} {
    error "no tree net for the clock of $sink"
  }
  $buffer_input disconnect
  $buffer_input connect $best
  retime_tree
  return [list $best $best_error]
}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry pin original
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation [expr {[[$sram getBBox] xMin] - round(4.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  lassign [tap_buffer $taps $buffer "[$sram getName]/clk" $free_mean $fast_mean] best best_error
  lappend sram_buffers [list $buffer "[$sram getName]/clk"]
  puts [format "Clock tree: %s by %s on %s, at most %.1f ps off the mean at SS and FF" [$sram getName] \
    [$buffer getName] [$best getName] $best_error]
  incr index
}

# Drive each tile's clock from a buffer beside its pin
# The tiles shared leaves of up to 197 um, and the routed top-13 delivered
# 332 ps of clock slew at SS to tiles 1 and 3. The tile's timing view is
# scalar, taken at a sharp clock edge, so flat timing then found the tile's
# own tree later than the view says and 10.3 ps of hold missing into tile 3.
# Each tile keeps the arrival that the tree gave its pin, at SS and FF, now
# from a buffer in the spine beside the pin.
set tile_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set tile_buffers {}
foreach inst [macros_of $block $tile_master] {
  set tile [$inst getName]
  set pin [$inst findITerm clk]
  set target [clock_arrival_ps $tile/clk]
  set target_fast [fast_arrival_ps $tile/clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set height [$tile_buffer_master getHeight]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set buffer_y [expr {[$box yMax] + round(1.0 * $dbu)}]
  } else {
    set buffer_y [expr {[$box yMin] - round(1.0 * $dbu) - $height}]
  }
  set buffer [odb::dbInst_create $block $tile_buffer_master tile_clock_buffer_[string range $tile 6 end]]
  set clock_net [odb::dbNet_create $block tile_clock_[string range $tile 6 end]]
  $clock_net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  lassign [tap_buffer $taps $buffer $tile/clk $target $target_fast] best best_error
  lappend tile_buffers [list $buffer $tile/clk [expr {$target - $free_mean}] [expr {$target_fast - $fast_mean}]]
  puts [format "Clock tree: %s by %s on %s, %.1f ps off its tree arrival at SS and FF" $tile \
    [$buffer getName] [$best getName] $best_error]
}
detailed_placement
retime_tree

# Split the leaves that reach registers far from their buffer
# Sink clustering left leaves whose registers lay up to 98 um from their
# buffer, and those registers read up to 210 ps of clock slew at TT once
# routed (u_tracker_a.kp_held[0], run top-11), where this stage's estimate
# saw none. In top-14's tree the longest leaf reached 73 um, under the
# snapshot writer's gate.
split_far_leaves $block $clock_buffers 40.0
retime_tree

# Realign the tiles, gates and SRAMs after the edits
# The tile and SRAM buffers load the trunk of the register tree. On top-32's
# tree the tile buffers made the free-running registers about 35 ps later and
# the SRAM buffers 4 to 29 ps more, while the gated branches tapped ahead of
# that trunk stayed put, and tracker B's two gated branches ended 105 ps apart.
# Each tile keeps the offset from the free-running mean that the tree builder
# gave it, and each SRAM the mean. The tiles go first, because moving their
# buffers changes the trunk's load most: retapped after the gates, they moved
# the mean by 39 ps and left three gated branches 45 to 60 ps late (top-33).
# A buffer tries only its four nearest taps here, since each trial times the
# whole top again (about 19 s).
repair_clock_nets
detailed_placement
retime_tree
lassign [free_running $block $root $clock_buffers] count free_mean fast_mean taps
puts [format "Clock tree: realignment, free-running mean %.1f ps at SS and %.1f ps at FF" $free_mean $fast_mean]
foreach entry $tile_buffers {
  lassign $entry buffer sink slow_offset fast_offset
  lassign [tap_buffer $taps $buffer $sink [expr {$free_mean + $slow_offset}] [expr {$fast_mean + $fast_offset}] 4] \
    best best_error
  puts [format "Clock tree: %s on %s, %.1f ps off its offset from the mean" $sink [$best getName] $best_error]
}
detailed_placement
retime_tree
retap_gates $block $root $clock_buffers
lassign [free_running $block $root $clock_buffers] count free_mean fast_mean taps
foreach entry $sram_buffers {
  lassign $entry buffer sink
  lassign [tap_buffer $taps $buffer $sink $free_mean $fast_mean 4] best best_error
  puts [format "Clock tree: %s on %s, at most %.1f ps off the mean at SS and FF" $sink [$best getName] $best_error]
}
detailed_placement
retime_tree
lassign [free_running $block $root $clock_buffers] count free_mean fast_mean taps
puts [format "Clock tree: after realignment, free-running mean %.1f ps at SS and %.1f ps at FF" $free_mean $fast_mean]

# Move port registers far off the port mean onto a neighbour's leaf
# Sign-off holds every register on a port path within 44.4 ps of their mean
# arrival, and sink clustering can leave one register alone on a leaf. A
# register more than 25 ps off at SS or FF tries the leaves of the eight
# nearest port registers and keeps the one nearest the mean at both corners.
proc port_register_arrivals {names} {
  set result {}
  foreach name $names {
    dict set result $name [list [clock_arrival_ps $name/CLK] [fast_arrival_ps $name/CLK]]
  }
  return $result
}
proc port_error {name slow_mean fast_mean} {
  set slow [expr {[clock_arrival_ps $name/CLK] - $slow_mean}]
  set fast [expr {[fast_arrival_ps $name/CLK] - $fast_mean}]
  return [expr {max(abs($slow), abs($fast))}]
}
set port_names {}
dict for {name instance} [port_registers] {
  dict set port_names $name [sta::sta_to_db_inst $instance]
}
set arrivals [port_register_arrivals [dict keys $port_names]]
set slow_mean [expr {[tcl::mathop::+ {*}[lmap {name times} $arrivals {lindex $times 0}]] / [dict size $arrivals]}]
set fast_mean [expr {[tcl::mathop::+ {*}[lmap {name times} $arrivals {lindex $times 1}]] / [dict size $arrivals]}]
puts [format "Port registers: %d, mean arrival %.1f ps at SS and %.1f ps at FF" [dict size $arrivals] $slow_mean $fast_mean]
dict for {name inst} $port_names {
  set error [port_error $name $slow_mean $fast_mean]
  if {$error <= 25.0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set original [$clock_pin getNet]
  lassign [$inst getLocation] x0 y0
  set ranked {}
  dict for {other other_inst} $port_names {
    set net [[$other_inst findITerm CLK] getNet]
    if {$net eq $original} {
      continue
    }
    lassign [$other_inst getLocation] x1 y1
    lappend ranked [list $net [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  set tried {}
  set best $original
  set best_error $error
  foreach candidate [lsort -integer -index 1 $ranked] {
    set net [lindex $candidate 0]
    if {[dict exists $tried $net]} {
      continue
    }
    dict set tried $net 1
    if {[dict size $tried] > 8} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect $net
    retime_tree
    set trial [port_error $name $slow_mean $fast_mean]
    if {$trial < $best_error} {
      set best $net
      set best_error $trial
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  retime_tree
  puts [format "Port registers: %s moved from %s to %s, %.1f ps off the mean, %.1f before" \
    $name [$original getName] [$best getName] $best_error $error]
}

# Align each leaf of the port registers with their mean
# The input registers stand at the west edge beside the clock pin and the
# output registers at the east edge, about 400 um down the spine. On
# top-32's tree the two groups' means lay 33.6 ps apart at SS, and after
# routing the output registers came up to 66.3 ps after the port mean at
# sign-off, against a bound of 44.4 ps. A leaf whose port registers lie
# more than 8 ps off the mean at SS or FF moves its buffer's input to the
# tree net, among the six within 100 um whose arrival comes nearest, that
# brings them nearest the mean at both corners.
proc leaf_error {names slow_mean fast_mean} {
  set slow [expr {[mean_arrival $names] - $slow_mean}]
  set fast [expr {[tcl::mathop::+ {*}[lmap name $names {fast_arrival_ps $name/CLK}]] / [llength $names] - $fast_mean}]
  return [list $slow $fast]
}
proc worst_of {errors} {
  return [expr {max(abs([lindex $errors 0]), abs([lindex $errors 1]))}]
}
proc fed_by {net upper} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $upper} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set arrivals [port_register_arrivals [dict keys $port_names]]
set slow_mean [expr {[tcl::mathop::+ {*}[lmap {name times} $arrivals {lindex $times 0}]] / [dict size $arrivals]}]
set fast_mean [expr {[tcl::mathop::+ {*}[lmap {name times} $arrivals {lindex $times 1}]] / [dict size $arrivals]}]
set port_delay_index 0
set leaves {}
dict for {name inst} $port_names {
  dict lappend leaves [[$inst findITerm CLK] getNet] $name
}
lassign [free_running $block $root $clock_buffers] count free_mean free_fast taps
dict for {leaf names} $leaves {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} {
    continue
  }
  set buffer [$driver getInst]
  set errors [leaf_error $names $slow_mean $fast_mean]
  if {[worst_of $errors] <= 8.0} {
    continue
  }
  set input [$buffer findITerm A]
  set original [$input getNet]
  set target [expr {[clock_arrival_ps "[$buffer getName]/A"] - [lindex $errors 0]}]
  lassign [$buffer getLocation] x0 y0
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival
    if {$net eq $original || [fed_by $net $leaf]} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > 100.0 * $dbu} {
      continue
    }
    lappend ranked [list $net [expr {abs($arrival - $target)}]]
  }
  set best $original
  set best_error [worst_of $errors]
  foreach candidate [lrange [lsort -real -index 1 $ranked] 0 5] {
    set net [lindex $candidate 0]
    $input disconnect
    $input connect $net
    retime_tree
    set trial [worst_of [leaf_error $names $slow_mean $fast_mean]]
    if {$trial < $best_error} {
      set best $net
      set best_error $trial
    }
  }
  $input disconnect
  $input connect $best
  retime_tree
  puts [format "Port registers: leaf %s (%d registers) on %s, %.1f ps off the mean, %.1f before" \
    [$leaf getName] [llength $names] [$best getName] $best_error [worst_of $errors]]

  # Delay an early leaf that found no later tap
  # The input registers' leaves stand beside the clock pin, where every tap
  # within reach is as early as their own (18 to 20 ps before the mean on
  # run top-35). Such a leaf takes a buffer ahead of its own, of the size
  # that brings its registers nearest the mean, or none if none does.
  if {$best ne $original || [lindex [leaf_error $names $slow_mean $fast_mean] 0] > -8.0} {
    continue
  }
  lassign [$buffer getLocation] x0 y0
  set chosen ""
  foreach master_name $clock_buffers {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] port_delay_[incr port_delay_index]]
    set delay_net [odb::dbNet_create $block port_delay_[set port_delay_index]_net]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $original
    [$delay findITerm Y] connect $delay_net
    $delay setLocation $x0 $y0
    $delay setPlacementStatus PLACED
    $input disconnect
    $input connect $delay_net
    retime_tree
    set trial [worst_of [leaf_error $names $slow_mean $fast_mean]]
    $input disconnect
    $input connect $original
    [$delay findITerm A] disconnect
    [$delay findITerm Y] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    if {$trial < $best_error} {
      set chosen $master_name
      set best_error $trial
    }
  }
  if {$chosen ne ""} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] port_delay_[incr port_delay_index]]
    set delay_net [odb::dbNet_create $block port_delay_[set port_delay_index]_net]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $original
    [$delay findITerm Y] connect $delay_net
    $delay setLocation $x0 $y0
    $delay setPlacementStatus PLACED
    $input disconnect
    $input connect $delay_net
  }
  retime_tree
  puts [format "Port registers: leaf %s behind %s, %.1f ps off the mean" \
    [$leaf getName] [expr {$chosen eq "" ? "no buffer" : "a $chosen"}] [worst_of [leaf_error $names $slow_mean $fast_mean]]]
}

repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1

# Repair setup at the slow corner and hold at both
# Hold gets 45 ps of margin. Hold at global route read up to 41 ps worse
# than this stage's estimate, on scan hops and SRAM inputs, and repair there
# adds a few buffers per 4.5-minute round (run top-09). With 45 ps here the
# endpoints inside 15 ps at global route fell from 1,069 to 223.
# The converter inputs take no hold margin here. Their setup budget is about
# 284 ps, and the hold buffers that the margin put on them cost about 90 ps
# of it at SS (u_input_stage.x_data at -37.1 ps, run top-13). Their minimum
# input delay is raised by the margin for these repairs, and the constraints
# are read again after them.
set input_hold_margin 45
set_input_delay {*}[at_mean_arrival clk] -min $input_hold_margin [get_ports adc_*]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $input_hold_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Mend what legalization undid
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $input_hold_margin -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
read_constraints

# Report timing and the tree at both corners
set timing [file join $report_dir timing_cts.txt]
set handle [open $timing w]
foreach corner $flow_corners {
  puts $handle [format "%-6s setup_wns %.1f  setup_tns %.1f  hold_wns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $handle
report_clock_skew -setup -digits 1 >> $timing
report_clock_skew -hold -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 >> $timing
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $timing
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# List clock pins over 90 ps at the slow corner
# Sign-off bounds clock slew at 60 ps at the typical corner, which the flow
# does not load. Slews at SS are longer, so 90 ps there is a screen only.
set_max_transition 90 -clock_path [all_clocks]
report_check_types -max_slew -violators > [file join $report_dir clock_slew_cts.txt]
report_cts -out_file [file join $report_dir cts.txt]

# Summarize the tree's latency at each register of both clocks
set handle [open [file join $report_dir clock_cts.txt] w]
foreach clock {clk hclk} {
  set spread {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    dict for {corner seconds} $corners {
      dict lappend spread $corner [expr {$seconds * 1e12}]
    }
  }
  dict for {corner values} $spread {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [format "%-5s %-6s registers %d  latency_min %.1f  latency_mean %.1f  latency_max %.1f  skew %.1f" \
      $clock $corner [llength $values] [lindex $values 0] $mean [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}
close $handle
report_clock_groups $block [file join $report_dir clock_groups_cts.txt]

# Count SLVT cells among the standard cells
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
set handle [open [file join $report_dir flavours_cts.txt] w]
puts $handle [format "cells       %d\nslvt_cells  %d\nslvt_pct    %.1f" $cells $fast [expr {100.0 * $fast / $cells}]]
close $handle

foreach name {timing_cts.txt clock_cts.txt clock_groups_cts.txt flavours_cts.txt} {
  puts [exec head -n 40 [file join $report_dir $name]]
}

write_stage $::env(HSC_OUT)
