# Finishing

source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source_settings finish
# The routed repair's settings may add cell views
source_settings eco
set stage_dir $build_dir/final

read_stage_corners eco

# Take out the placement blockages
# They only steer placement, and the GDS writer would put their shapes on a layer that no mask has.
set blockages [[ord::get_db_block] getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
if {[llength $blockages]} {
  puts "finish: [llength $blockages] placement blockages taken out"
}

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
