# Top synthesis with tiles and SRAMs as black boxes
yosys -import
source [file dirname [file normalize [info script]]]/../common/platform.tcl

# Read the SRAM views as black boxes
foreach lib $::env(HSC_MACRO_LIBS) {
  read_liberty -lib $lib
}

# Reduce the tile to its ports
# Elaborating the tile first and emptying it keeps its parameters off the
# instances, which the netlist readers of OpenROAD and OpenSTA refuse.
foreach lib [liberty_files $primary_vt SS] {
  read_liberty -lib $lib
}
read_slang --top hsc_tile -D SYNTHESIS --ignore-assertions {*}$::env(HSC_TILE_FILES)
blackbox hsc_tile
delete {A:blackbox %n}

# Keep the four column feeders apart
# Their registers hold equal values. Merged, one register drove the
# broadcast to all eight tiles, and flat timing read -104.8 ps into the
# westmost tile (run top-11).
set keep_registers {*g_feeder*}

source [file dirname [file normalize [info script]]]/../yosys/synth.tcl
