# Scan check on a broken copy of the top
source [file dirname [file normalize [info script]]]/scan_trace.tcl

read_db $::env(HSC_IN)
set block [ord::get_db_block]
set change $::env(HSC_CHANGE)

# Stop when the copy cannot be broken as asked
proc give_up {text} {
  puts "Change: cannot break the copy, $text"
  exit 2
}

# Own flops of a chain in order
proc chain_flops {block chain} {
  set flops {}
  foreach element [lindex [trace_chain $block $chain] 0] {
    if {[lindex $element 0] eq "flop"} {
      lappend flops [lindex $element 1]
    }
  }
  return $flops
}

# Move an SI pin to another net
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

switch -- $change {
  none {
    puts "Change: none"
  }
  open {
    # Open the SI of a flop halfway down chain 2
    set flops [chain_flops $block 2]
    set victim [lindex $flops [expr {[llength $flops] / 2}]]
    [$victim findITerm SI] disconnect
    puts "Change: SI of [$victim getName] on chain 2 left open"
  }
  cross {
    # Swap the SI nets of a clk flop on chain 2 and an hclk flop on chain 8
    set clk_flops [chain_flops $block 2]
    set hclk_flops [chain_flops $block 8]
    set first [lindex $clk_flops [expr {[llength $clk_flops] / 2}]]
    set second [lindex $hclk_flops [expr {[llength $hclk_flops] / 2}]]
    if {$first eq "" || $second eq ""} {
      give_up "chain 2 or 8 holds no own flop"
    }
    set first_net [[$first findITerm SI] getNet]
    reconnect [$first findITerm SI] [[$second findITerm SI] getNet]
    reconnect [$second findITerm SI] $first_net
    puts "Change: SI of [$first getName] (chain 2) and [$second getName] (chain 8) swapped"
  }
  last {
    # Move a synchronizer's first stage from inside its chain to the end
    set found 0
    for {set chain 0} {$chain < [port_chains $block] && !$found} {incr chain} {
      set elements [lindex [trace_chain $block $chain] 0]
      for {set index 0} {$index < [llength $elements] - 1} {incr index} {
        lassign [lindex $elements $index] kind stage
        if {$kind eq "flop" && [string match *stage_first* [$stage getName]]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      give_up "no synchronizer stage inside a chain"
    }
    incr chain -1

    # Bypass the stage, then hang it between the last element and the port buffer
    lassign [lindex $elements [expr {$index + 1}]] kind next next_index
    set next_input [$next findITerm [expr {$kind eq "flop" ? "SI" : "scan_in\[$next_index\]"}]]
    lassign [lindex $elements end] kind last last_index
    set end_net [[$last findITerm [expr {$kind eq "flop" ? "QN" : "scan_out\[$last_index\]"}]] getNet]
    set port_input NULL
    foreach iterm [$end_net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]
          && "scan_out\[$chain\]" in [lmap bterm [lindex [buffered_loads [[$inst findITerm Y] getNet]] 1] {$bterm getName}]} {
        set port_input $iterm
      }
    }
    if {$port_input eq "NULL"} {
      give_up "no buffer to scan_out\[$chain\] on [$end_net getName]"
    }
    set stage_net [[$stage findITerm QN] getNet]
    reconnect $next_input [[$stage findITerm SI] getNet]
    reconnect [$stage findITerm SI] $end_net
    reconnect $port_input $stage_net
    puts "Change: [$stage getName] moved to the end of chain $chain"
  }
  default {
    give_up "unknown change '$change'"
  }
}

source [file dirname [file normalize [info script]]]/scan_check.tcl
