# OpenROAD session settings
source [file dirname [file normalize [info script]]]/platform.tcl

source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# Corners of the flow: slow for setup, fast for hold
set flow_corners {slow fast}

# Read Liberty of every flavour at every flow corner
proc read_libraries {} {
  global flow_corners corner_tag primary_vt other_vts
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach vt [concat $primary_vt $other_vts] {
      foreach lib [liberty_files $vt $corner_tag($corner)] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Read a stage's database with its libraries
proc read_stage {odb} {
  read_libraries
  read_db $odb
}

# Set parasitic estimates, routing layers and cell restrictions
# Signals use M2 up to the level's top layer and clocks start at M4, as the
# platform has it.
proc set_design_rules {top_layer} {
  global platform_dir dont_use_repair
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  set_dont_use $dont_use_repair
}

# Read the mission-mode constraints, with scan_en free
# The flow leaves scan_en unset so that hold repair also sees the shift paths into SI.
proc read_constraints {} {
  read_sdc $::env(HSC_SDC)
  unset_case_analysis [get_ports scan_en]
}

# Write a stage's database
proc write_stage {odb} {
  write_db $odb.partial
  file rename -force $odb.partial $odb
}
