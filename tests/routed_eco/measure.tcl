# Routed tile figures from its own extraction
source [file dirname [file normalize [info script]]]/../../flow/common/openroad.tcl
source [file dirname [file normalize [info script]]]/../../scripts/vt_swap.tcl

read_stage $::env(HSC_IN)
set_design_rules M6
set block [ord::get_db_block]

# Count the router's markers, the open nets and the cells
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
set routed [design_is_routed -verbose]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}

# Extract, then time each corner
time_extracted $::env(HSC_SPEF_OUT)
puts "MEASURE layout markers $markers routed $routed cells $cells"
foreach corner $flow_corners {
  puts [format "MEASURE %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
