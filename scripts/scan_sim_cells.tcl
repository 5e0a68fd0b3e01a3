# Cell models from Liberty
yosys -import
source [file dirname [file normalize [info script]]]/../flow/common/platform.tcl

# Read every flavour at the typical corner
# The kit's Verilog covers RVT only, so the L and SL cells are modelled from
# their Liberty functions. Clock gates have no function there and are left
# out, to be taken from the own model in sim/.
foreach vt [concat $primary_vt $other_vts] {
  foreach lib [liberty_files $vt TT] {
    read_liberty -ignore_miss_func $lib
  }
}

write_verilog -noattr $::env(HSC_CELLS)
