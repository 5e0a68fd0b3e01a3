# Netlist of a database for flat timing
source [file dirname [file normalize [info script]]]/../flow/top/settings.tcl

# Read the database
read_db $::env(HSC_IN)
set block [ord::get_db_block]
puts "Flat netlist: [$block getName] from $::env(HSC_IN)"

# Collect the physical-only masters
# Fill, decap and taps have no timing views, so they are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist
write_verilog -remove_cells $physical $::env(HSC_OUT).partial
file rename -force $::env(HSC_OUT).partial $::env(HSC_OUT)
puts "Flat netlist: wrote $::env(HSC_OUT)"

# Estimate the parasitics of a placed database
# This serves a top that is not yet routed and has no SPEF of its own. Clock
# nets are estimated on M5, as the top's clock tree stage does.
if {[info exists ::env(HSC_SPEF)]} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach vt [concat $primary_vt $other_vts] {
    foreach lib [liberty_files $vt SS] {
      read_liberty $lib
    }
  }
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_liberty $::env(HSC_TILE_LIB)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(HSC_SPEF).partial
  file rename -force $::env(HSC_SPEF).partial $::env(HSC_SPEF)
  puts "Flat netlist: wrote the placement estimate $::env(HSC_SPEF)"
}
