# Synthesis

lassign $argv lanes out_dir threads keep_units
if {$lanes eq "" || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl LANES OUT_DIR \[THREADS \[KEEP_UNITS\]\]"
}
if {$threads eq ""} {
  set threads 4
}
if {$keep_units eq ""} {
  set keep_units 0
}
file mkdir $out_dir
set_thread_count $threads
puts "synth: efi_slice at LANES = $lanes into $out_dir, $threads threads"

# Read the slow corner, LVT first and macros last
# The first library sets the units (ps, fF), and the macro views are in ns and pF. The RVT buffer library is read
# only for the port driver that the constraints name.
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform/lib/NLDM
read_liberty \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram7_256x256.lib

# Bar cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the scan swap. The platform bars the smallest
# cells, scan flops and clock gates. Instantiated clock gates stay.
set_dont_use {*_ASAP7_75t_R DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Read the RTL
read_rtl -top efi_slice -parameter LANES=$lanes [lsort [glob rtl/*.sv]]

# Keep the unit boundaries for counting only
# The layout takes the flat netlist. Kept boundaries give each unit's cell count, and cost a little area.
if {$keep_units} {
  set_keep_hierarchy -in_place {clock_reset axil_regs frame_control ingest row_fft corner_turn col_fft correction
    stokes image_out}
}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Read the mission constraints
read_sdc -read_dir /opt/signoff -read_dir $lib_dir constraints/func.sdc

# Ask for margin on setup
# Synthesis trades any time left over for area until its own estimate just meets the clock, so it gets 110 ps more
# setup uncertainty than sign-off, to leave room for wires and the clock tree.
set_clock_uncertainty -setup 130 [all_clocks]

# Leave the core-to-ctrl crossing to the layout
# The synthesis timer reads one path of this crossing as 143 ps short, where the layout timer finds 256 ps to
# spare, and it then relaxes the whole clock and builds slow adders everywhere. The layout and sign-off time the
# crossing in full.
set_false_path -from [get_clocks core_clk] -to [get_clocks ctrl_clk]

# Keep the clock cells
# A clock gate whose enable is constant would otherwise be swept, and the divider's buffer carries ctrl_clk.
set clock_cells [get_cells {*.u_icg u_clock_reset.u_ctrl_clk_buf.* u_clock_reset.u_ctrl_clk_mux.*}]
set_dont_touch $clock_cells
puts "synth: [llength $clock_cells] clock cells kept"

# Keep the revision ties
# A metal change moves a revision bit from its TIELO to the TIEHI beside it, so all 16 ties stay. The bits reach
# the read multiplexer on kept nets, so no tie is folded into it as a constant and no buffer sits on a bit.
if {[file exists rtl/metal_revision.sv]} {
  # Name them after a slash where the units stay
  set regs [expr {$keep_units ? "u_axil_regs/" : "u_axil_regs."}]
  set revision_ties [get_cells ${regs}u_metal_revision.g_bit*]
  set revision_nets [get_nets ${regs}metal_bits\[*\]]
  if {[llength $revision_ties] != 16 || [llength $revision_nets] != 8} {
    error "synth: [llength $revision_ties] revision ties and [llength $revision_nets] nets found, not 16 and 8"
  }
  set_dont_touch $revision_ties
  set_dont_touch $revision_nets
  puts "synth: [llength $revision_ties] revision ties and [llength $revision_nets] revision nets kept"
}

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/efi_slice.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt

# Report the worst path into each unit
set units {u_clock_reset u_axil_regs u_frame_control u_ingest u_row_fft_x u_row_fft_y u_corner_turn_x
  u_corner_turn_y u_col_fft_x u_col_fft_y u_correction u_stokes u_image_out}
file delete $out_dir/unit_paths.txt
foreach unit $units {
  report_checks -to [get_cells $unit.*] -path_count 1 >> $out_dir/unit_paths.txt
}
puts "synth: done, [sta::worst_slack -max] ps worst slack"
