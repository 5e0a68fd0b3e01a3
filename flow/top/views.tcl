# Top abstract and timing views
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl

# Load one corner alone
# With two corners in the session the fast view would get the slow corner's
# clock-to-output.
set flow_corners [list $::env(HSC_CORNER)]
read_libraries
read_macro_libraries
read_db $::env(HSC_IN)
set block [ord::get_db_block]

# Write the timing model
if {[info exists ::env(HSC_LIB)]} {
  read_spef $::env(HSC_SPEF)
  read_sdc $::env(HSC_VIEWS_SDC)
  write_timing_model -library_name [file rootname [file tail $::env(HSC_LIB)]] \
    -cell_name [$block getName] $::env(HSC_LIB).partial
  file rename -force $::env(HSC_LIB).partial $::env(HSC_LIB)
  puts "Views: $::env(HSC_CORNER) timing model in $::env(HSC_LIB)"
}

# Write the abstract
if {[info exists ::env(HSC_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HSC_LEF).partial
  file rename -force $::env(HSC_LEF).partial $::env(HSC_LEF)
  puts "Views: abstract in $::env(HSC_LEF)"
}
