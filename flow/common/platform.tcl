# ASAP7 platform settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Threshold flavours
set primary_vt L
set other_vts {SL}

# Liberty of one flavour at one corner (SS, TT or FF)
proc liberty_files {vt corner} {
  global lib_dir
  set tag [string map {SL SLVT L LVT R RVT} $vt]
  return [list \
    $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib]
}

# Liberty corner of each timing corner
array set corner_tag {slow SS fast FF typical TT}

# Cells kept out of mapping and repair
# The platform bars the thin *xp* cells. DFFHQx4 has no scan twin, and plain
# flops are swapped for SDFH after the floorplan.
set dont_use_map {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL*}
set dont_use_repair {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL*}

# Special cells
set tie_hi_cell TIEHIx1_ASAP7_75t_L
set tie_hi_port H
set tie_lo_cell TIELOx1_ASAP7_75t_L
set tie_lo_port L
set tap_cell TAPCELL_ASAP7_75t_L
set port_driver BUFx2_ASAP7_75t_L

# Load that ABC sees on every gate, four BUFx1 inputs as the platform has it
set abc_load_ff 3.898

# Scan flop for each plain flop
array set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
