# Finishing targets of the derivative

# Filler cells, widest first
# The filler placement matches each gap to the implant of its neighbours, so the SLVT tree cells need SLVT
# fillers beside them.
set finish_fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
lappend finish_cell_gds $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds
