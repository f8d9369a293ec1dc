# Kit views and cell choices of the derivative

# SLVT buffers
# The clock tree is built of SLVT buffers, which take about a fifth off each stage of the longer trunk. Repair
# may use the larger ones too. The other SLVT cells stay barred, and every use counts against the 25% share.
lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
lappend kit_slow_libs $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
lappend kit_dont_use INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL HB*_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL \
  BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
