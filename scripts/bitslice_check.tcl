# Bit-slice placement check
set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../flow/common/platform.tcl
source $scripts_dir/bitslice_place.tcl

read_db $::env(HSC_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round($row_height * $dbu)}]

# Compare every register with its intended site
set sites [bitslice_sites $block]
puts "Bit-slice check: [dict size $sites] registers in $::env(HSC_IN)"
set failures 0
set worst 0.0
set columns {}
dict for {name site} $sites {
  lassign $site x y orient label
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    puts "  $name is not placed"
    incr failures
    continue
  }
  lassign [$inst getLocation] actual_x actual_y
  set distance [expr {hypot($actual_x - $x, $actual_y - $y)}]
  set worst [expr {max($worst, $distance / $dbu)}]
  if {$distance > $limit} {
    puts [format "  %s is %.3f um from its site in column %s" $name [expr {$distance / $dbu}] $label]
    incr failures
  }
  dict lappend columns $label [list $name $actual_y]
}

# Require bit 0 at the top of each column and every next bit lower
dict for {label entries} $columns {
  set above ""
  foreach entry $entries {
    lassign $entry name actual_y
    if {$above ne "" && $actual_y >= [lindex $above 1]} {
      puts "  $name is not below [lindex $above 0] in column $label"
      incr failures
    }
    set above $entry
  }
}

puts [format "Bit-slice check: %d columns, largest offset %.3f um, %d failures" [dict size $columns] $worst $failures]
if {$failures} {
  puts "BITSLICE FAIL"
  exit 1
}
puts "BITSLICE PASS"
