# Top power grid
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl

read_libraries
read_macro_libraries
read_db $::env(HSC_IN)
set block [ord::get_db_block]

# Join every cell and macro to the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
# The rails and M6 straps repeat the tile's grid. The spine packs cells about
# twice as densely as a tile, and its bottom rows dropped 2.4% at a uniform
# 10% activity with the tile's 5.4 um M5 pitch, so the top halves it (1.8%).
# pdngen keeps all of these off the tiles, whose abstract blocks M1 to M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper straps and mesh
# M7 straps run over the tiles and land on their M6 supply pins, one pair
# every M6 pitch. M8 and M9 form the mesh that the bumps feed. With one pair
# every 21.6 um, each bump fed a single 1.6 um M9 strap and the top dropped
# 6.3% on VDD and 8.5% on VSS (run top-06), so the mesh now covers about 60%
# of both layers. Wide M8 and M9 need 1 um to a parallel neighbour, and
# 1.6 um stays below the width that asks for two cuts and the 2 um maximum.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch 5.28 -offset 2.64
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.04 -pitch 5.28 -offset 2.64

# Vias
# V6 and V7 cuts need 45 nm between them and V8 cuts 57 nm, more than
# pdngen's default arrays leave, so those connections set their cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro halos
# The rows stop 1.08 um from every macro, and pdngen stops the core grid's
# M5 straps 50 nm short of a macro grid's halo. A full halo above and below
# a macro would leave the nearest rail without via stacks. Sign-off's drop
# peaked on such rails, at 8.0% on VSS beside the tiles (run top-11) and at
# 2.08% on VDD beside the SRAM column (run top-19). With 0.54 um the last M6
# strap at the die's north edge stayed over the north tiles.
set rail_halo 0.81

# Tile grid
# Only vias are added: the core grid's M7 straps cross the tiles' M6 pins.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master \
  -halo [list $macro_halo $rail_halo $macro_halo $rail_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# The SRAM supply pins are M4 rails across the macro. M5 straps over it
# take them to the core grid's M6.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $tile_master} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo [list $macro_halo $rail_halo $macro_halo $rail_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Check that every cell and macro reaches the pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $::env(HSC_OUT)
