# Kit views and cell choices of the spare-cell revision

# Read those of drop and power recovery first
source [file join [file dirname [info script]] .. l2_power kit.tcl]

# SLVT views of the ctrl_clk source
# The clock tree stage gives the divider flop and the clock mux their SLVT cells, so the flop and AO views are
# read too. Repair may not use any of their cells.
lappend kit_slow_libs $kit_dir/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
lappend kit_dont_use A2O1A1*_ASAP7_75t_SL AO*_ASAP7_75t_SL DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
