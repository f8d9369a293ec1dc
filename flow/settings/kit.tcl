# Kit views and cell choices

set kit_dir $::env(PLATFORM_DIR)

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set kit_macros {fakeram_256x64 fakeram_256x128 fakeram7_256x256}

# Slow corner views
# LVT is the base flavour. The RVT buffer view is read for the port driver that the constraints name.
set kit_slow_libs [list \
  $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $kit_dir/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $kit_dir/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]

# Cells kept out of placement and repair
# Scan flops and clock gates come only from the scan swap and the RTL wrappers.
set kit_dont_use {*_ASAP7_75t_R DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_rc $kit_dir/setRC.tcl

# Routing layers
# M1 carries only cell pins and rails, and M8 and M9 carry power only.
set kit_signal_layers M2-M7
set kit_clock_layers M2-M7
set kit_top_signal_layer M7
set kit_supply_pin_layers {M8 M9}

set kit_supply_nets {VDD VSS}
