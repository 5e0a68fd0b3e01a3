# Clock arrival by register group at the top

# Register groups of the top by instance prefix, in data-flow order
set clock_groups {
  input     {u_input_stage.}
  subtract  {u_subtract. u_spur_sum.}
  output    {u_output_stage.}
  residual  {u_lane_select. g_feeder}
  trackers  {u_tracker_a. u_tracker_b.}
  spine     {u_config_spine. u_coef_spine.}
  bus       {u_ctrl.u_bus. u_ctrl.u_regs.}
  fft       {u_fft.}
  snapshot  {u_snapshot.}
  reset     {rst_ u_reset_sync.}
}

# Groups that exchange data, from the data flow
set clock_group_pairs {
  {input subtract} {subtract output} {subtract residual} {residual tiles}
  {tiles subtract} {tiles spine} {spine trackers} {spine snapshot}
  {trackers residual} {bus spine} {bus trackers} {bus fft} {bus snapshot}
  {fft srams} {snapshot srams} {fft trackers} {reset fft} {reset bus}
}

proc clock_group_of {name} {
  global clock_groups
  set name [string map {\\ ""} $name]
  dict for {group prefixes} $clock_groups {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $group
      }
    }
  }
  return other
}

# Arrival of clk at a pin for each flow corner, in ps
proc clock_group_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock groups: no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set result {}
  dict for {corner seconds} [dict get $times clk] {
    dict set result $corner [expr {$seconds * 1e12}]
  }
  return $result
}

proc clock_group_stats {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# Registers on the converter input and corrected output paths
# Each path from an adc_* port ends at a register, and each path to a dout_*
# port starts at one. Returns the timer's instances by full name.
proc port_registers {} {
  set names {}
  foreach path_end [find_timing_paths -from [get_ports adc_*] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    dict set names [get_full_name [$pin instance]] [$pin instance]
  }
  foreach path_end [find_timing_paths -to [get_ports dout_*] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end startpoint]
    dict set names [get_full_name [$pin instance]] [$pin instance]
  }
  if {![dict size $names]} {
    error "clock groups: no register on a port path"
  }
  return $names
}

# Write each group's arrival and the spread between exchanging groups
# Registers come from the sign-off latencies, macros (tiles and SRAMs) from
# their clock pins. The port registers are those that face adc_* and dout_*.
proc report_clock_groups {block path {tile_master hsc_tile}} {
  global clock_group_pairs
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set group [clock_group_of [get_full_name [$pin instance]]]
    dict for {corner seconds} $corners {
      dict lappend arrivals $group $corner [expr {$seconds * 1e12}]
      dict lappend arrivals top $corner [expr {$seconds * 1e12}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set group [expr {[$master getName] eq $tile_master ? "tiles" : "srams"}]
    dict for {corner ps} [clock_group_arrival "[$inst getName]/clk"] {
      dict lappend arrivals $group $corner $ps
    }
  }
  foreach name [dict keys [port_registers]] {
    dict for {corner ps} [clock_group_arrival $name/CLK] {
      dict lappend arrivals ports $corner $ps
    }
  }

  set handle [open $path w]
  puts $handle [format "%-9s %-6s %6s %8s %8s %8s %8s" group corner count min mean max spread]
  set means {}
  foreach group [lsort [dict keys $arrivals]] {
    set corners {}
    foreach {corner ps} [dict get $arrivals $group] {
      dict lappend corners $corner $ps
    }
    dict for {corner values} $corners {
      lassign [clock_group_stats $values] count low mean high
      dict set means $group $corner $mean
      dict set means $group $corner,low $low
      dict set means $group $corner,high $high
      puts $handle [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $group $corner $count $low $mean $high [expr {$high - $low}]]
    }
  }
  puts $handle ""
  puts $handle [format "%-20s %-6s %10s %14s" pair corner mean_diff worst_diff]
  foreach pair $clock_group_pairs {
    lassign $pair first second
    if {![dict exists $means $first] || ![dict exists $means $second]} {
      puts $handle [format "%-20s missing group" "$first-$second"]
      continue
    }
    foreach corner {slow fast} {
      set diff [expr {[dict get $means $second $corner] - [dict get $means $first $corner]}]
      set worst [expr {max(abs([dict get $means $second $corner,high] - [dict get $means $first $corner,low]), \
                           abs([dict get $means $first $corner,high] - [dict get $means $second $corner,low]))}]
      puts $handle [format "%-20s %-6s %10.1f %14.1f" "$first-$second" $corner $diff $worst]
    }
  }
  close $handle
}
