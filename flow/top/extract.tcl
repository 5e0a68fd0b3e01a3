# Top extraction of the routed database
source [file dirname [file normalize [info script]]]/../common/openroad.tcl
source [file dirname [file normalize [info script]]]/settings.tcl

read_libraries
read_macro_libraries
read_db $::env(HSC_IN)
set_design_rules $top_signal_layer

# Extract in a session of its own
# Extraction drops the router's patches from the wires in the session, so
# the stage that uses this SPEF reads the database afresh.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HSC_SPEF).partial
file rename -force $::env(HSC_SPEF).partial $::env(HSC_SPEF)
puts "Extraction: [llength [[ord::get_db_block] getNets]] nets in $::env(HSC_SPEF)"
