# Finishing targets

# Filler cells, widest first
set finish_fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Stream
# The macros have no drawn layout in the kit and stay as empty cells, which the checks take as black boxes.
set finish_layer_map $kit_dir/KLayout/asap7.lyt
set finish_cell_gds [list \
  $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds]
