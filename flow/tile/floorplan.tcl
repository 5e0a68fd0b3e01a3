# Tile floorplan
source [file dirname [file normalize [info script]]]/../common/openroad.tcl

set scripts_dir [file normalize [file dirname [info script]]/../../scripts]
set report_dir $::env(HSC_REPORTS)

# Read the netlist
read_libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(HSC_NETLIST)
link_design $::env(HSC_TOP)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer every data port
buffer_ports -buffer_cell $port_driver

# Sum the cell area, counting each flop at its scan twin's size
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    set master [$db findMaster $scan_twin($name)]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the outline
# The die steps by 1.728 um across (sites, M5 and M7 tracks) and by 8.64 um
# up (rows, M4 and M6 tracks), so that an R0 copy placed on that grid keeps
# every track. The height is the smallest step above the minimum, and the
# width gives the target utilization over the core.
set utilization $::env(HSC_UTILIZATION)
set margin [expr {4 * $row_height}]
set step_x 1.728
set step_y 8.64
set die_height [expr {ceil($::env(HSC_MIN_HEIGHT) / $step_y - 1e-9) * $step_y}]
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {$cell_area / $utilization / $core_height}]
set die_width [expr {round(($core_width + 2 * $margin) / $step_x) * $step_x}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_design_rules M6

# Swap flops for scan flops
source $scripts_dir/scan_swap.tcl

# Place pins on the north edge, facing the spine
# Pins run west to east in the order below, with clk at the middle of the
# edge. Phase and step bits are interleaved so that the four broadcast words
# of one bit sit over that bit's slice. Configuration and reset close the west
# half. East of clk come scan (scan_out[i] beside scan_in[i+1], which the top
# joins), the residual, the coefficient (real and imaginary interleaved) and
# the spur, lane 0 first. Within a bus the least significant bit is
# westmost. The mirrored north row keeps the same x, so spur bits of the two
# tiles of a column line up over the column adder.
set west_order {
  {ph_a_phase ph_a_step ph_b_phase ph_b_step}
  {cfg_tone} {cfg_order} {cfg_enable} {cfg_adapt} {cfg_shift} {cfg_clear}
  {rst_n}
}
set east_order {
  {scan_en} {scan_in scan_out}
  {res_valid} {res_freeze} {res_lane} {res_data}
  {coef_re coef_im}
  {spur_data}
}
set middle_pin clk

# Rank of a port in an order: group, bit, place in the group
proc pin_key {order name} {
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit]} {
    return {}
  }
  if {$bit eq ""} {
    set bit 0
  }
  set index 0
  foreach group $order {
    set position [lsearch -exact $group $base]
    if {$position >= 0} {
      return [list $index $bit $position]
    }
    incr index
  }
  return {}
}

# Sort the ports by that order
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq $middle_pin} {
    continue
  }
  set key [pin_key $west_order $name]
  if {[llength $key]} {
    lappend west [concat $key [list $name]]
    continue
  }
  set key [pin_key $east_order $name]
  if {![llength $key]} {
    error "port $name has no place in the pin order"
  }
  lappend east [concat $key [list $name]]
}
set west [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $west]]] {lindex $entry 3}]
set east [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $east]]] {lindex $entry 3}]

# Space the pins on M5 tracks, clk on the track nearest the middle
set track_pitch 0.048
set track_offset 0.012
set pin_length 0.192
set half_span [expr {$die_width / 2 - $margin}]
set most [expr {max([llength $west], [llength $east])}]
set pin_pitch [expr {floor($half_span / ($most + 1) / $track_pitch) * $track_pitch}]
set middle [expr {round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
set pin_y [expr {$die_height - $pin_length / 2}]
set pin_size [list 0.024 $pin_length]
place_pin -pin_name $middle_pin -layer M5 -location [list $middle $pin_y] -pin_size $pin_size
set count [llength $west]
foreach name $west {
  place_pin -pin_name $name -layer M5 -location [list [expr {$middle - $count * $pin_pitch}] $pin_y] -pin_size $pin_size
  incr count -1
}
set count 1
foreach name $east {
  place_pin -pin_name $name -layer M5 -location [list [expr {$middle + $count * $pin_pitch}] $pin_y] -pin_size $pin_size
  incr count
}

# Insert taps as the platform does
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform_dir/openRoad/tapcell.tcl

# Give every constant load its own tie cell
foreach {cell port} [list $tie_lo_cell $tie_lo_port $tie_hi_cell $tie_hi_port] {
  repair_tie_fanout [lindex [get_lib_pins */$cell/$port] 0]
}

# Report the outline
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open [file join $report_dir floorplan.txt] w]
puts $report [format "die_um          %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um         %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cell_area_um2   %.2f (flops at scan size)" $cell_area]
puts $report [format "flops           %d" $flop_count]
puts $report [format "utilization     %.1f%%" [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "pin_pitch_um    %.3f" $pin_pitch]
puts $report [format "pins            %d west, clk, %d east" [llength $west] [llength $east]]
close $report
puts [exec cat [file join $report_dir floorplan.txt]]

write_stage $::env(HSC_OUT)
