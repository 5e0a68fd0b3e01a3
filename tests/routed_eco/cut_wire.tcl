# Copy of a routed tile with one signal wire cut
source [file dirname [file normalize [info script]]]/../../flow/common/openroad.tcl

read_db $::env(HSC_IN)
set block [ord::get_db_block]

# Destroy the wire of the first routed signal net
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    puts "Cut: the wire of [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
write_stage $::env(HSC_OUT)
