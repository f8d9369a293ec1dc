# ECO 1 finishing

source [file dirname [file normalize [info script]]]/../flow/common.tcl
source $flow_dir/settings/finish.tcl
set stage_dir $build_dir/final
file mkdir $stage_dir

read_stage route

# Fill the sites that the gate left free
# New fillers take a prefix of their own, so that no name of the released layout is reused.
filler_placement -prefix ECO1_FILLER_ $finish_fillers
global_connect
check_placement -verbose
check_supplies

# Write the netlist without the cells that carry no logic
set physical_only [concat $finish_fillers $kit_tap_cell]
write_verilog -remove_cells $physical_only $stage_dir/$design.v

write_stage final
