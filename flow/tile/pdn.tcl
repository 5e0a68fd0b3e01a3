# Tile power grid
source [file dirname [file normalize [info script]]]/../common/openroad.tcl

read_stage $::env(HSC_IN)

# Join every cell to the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and pins
# The straps keep the platform's widths: 0.288 um on M6 takes the V5 bar
# cut of its own width, which the deck asks for, and 0.12 um on M5 leaves
# room for the M2 to M5 stacks. M6 straps become the supply pins that the
# top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Check that every cell reaches the pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $::env(HSC_OUT)
