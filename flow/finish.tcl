# Finishing

source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source_settings finish
set stage_dir $build_dir/final

read_stage_corners eco

# Fill the rows
filler_placement $finish_fillers
global_connect
check_placement -verbose
check_supplies

# Write the netlist without the cells that carry no logic
set physical_only [concat $finish_fillers $kit_tap_cell]
write_verilog -remove_cells $physical_only $stage_dir/$design.v
puts "finish: netlist without [join $physical_only {, }]"

write_stage final
