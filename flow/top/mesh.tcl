# Top M8 and M9 mesh on the routed database
# The power grid stage draws a mesh at a 5.28 um pitch that ignores the bump
# array, and the top read 2.08% drop on VSS (run top-13). Most of it is the
# few microns of strap between a bump and the first crossing of its rail, so
# the mesh is redrawn here with each rail's M8 straps under its bump rows.
# M8 and M9 carry no signals, so no routed wire moves.
source [file dirname [file normalize [info script]]]/../common/openroad.tcl

read_db $::env(HSC_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Remove the old mesh, its vias and the supply pins on it
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer_name [[$via getTopLayer] getName]
      } else {
        set layer_name [[$box getTechLayer] getName]
      }
      if {$layer_name in {M8 M9}} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
puts "Mesh: $removed shapes and vias removed"

# Draw the mesh in line with the bumps
# Each rail has a bump every 50 um, with VDD's rows at 25 um and VSS's at
# 50 um from the die's edge. A pair pitch of 50/9 um puts a VSS strap on
# every VSS row and a VDD strap on every VDD row, so each bump lands on a
# crossing of its own rail. Straps longer than 1 um need 1 um between them,
# which leaves 1.74 um of width. M9's straps run north to south and carry
# the current of the bumpless bands along the die's edges, so they take the
# widest strap, 2 um, at the grid stage's offset. VSS comes first, so its
# M8 centres are whole pitches.
set mesh_pitch 5.556
set m8_width 1.74
set m9_width 2.0
set m9_pitch 6.08
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -spacing [format %.3f [expr {$mesh_pitch / 2 - $m8_width}]] \
  -pitch $mesh_pitch -offset [format %.3f [expr {$mesh_pitch - $core_y0}]]
add_pdn_stripe -grid mesh -layer M9 -width $m9_width -spacing [format %.3f [expr {$m9_pitch / 2 - $m9_width}]] \
  -pitch $m9_pitch -offset 2.64
add_pdn_connect -grid mesh -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen

# Check that every cell and macro still reaches the pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $::env(HSC_OUT)
