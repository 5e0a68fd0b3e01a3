# Scan flop swap
# Every plain flop is replaced by its scan twin under the same name, with SE
# on the scan enable and SI open until the chains are stitched. SDFH has only
# QN, as DFFHQN has, so the data path is unchanged and each chain inverts at
# every stage.
source [file dirname [file normalize [info script]]]/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_inner_net $block scan_en]

# Collect the flops first, since the block's list changes below
set plain {}
foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])]} {
    lappend plain $inst
  }
}

# Replace each flop, pin by pin
foreach inst $plain {
  set name [$inst getName]
  set twin [$db findMaster $scan_twin([[$inst getMaster] getName])]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
}
puts "Scan swap: [llength $plain] flops on [$scan_enable getName]"
