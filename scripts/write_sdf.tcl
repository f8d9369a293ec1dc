# Layout delays in SDF

# Time the set and clear arcs
# The timer leaves them out unless this is set, and the SDF would then give the reset synchronizers' set arcs no
# delay.
set ::sta_preset_clear_arcs_enabled 1

source [file dirname [info script]]/read_layout.tcl
set out_dir $::env(SDF_OUT)
set corner $::env(CHECK_CORNER)
set_thread_count $::env(SDF_THREADS)

# Extract the routed wires, with the kit's via resistance as the sign-off extracts them
source [file dirname [info script]]/via_resistance.tcl
set_kit_via_resistance $kit_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/layout_$corner.spef
read_spef $out_dir/layout_$corner.spef
puts "sdf: extracted [file size $out_dir/layout_$corner.spef] bytes of parasitics"

# Read the mission constraints
# They set the port slews and load, and pick the divided clock at the clock mux.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Take the derates off
# The SDF carries the cells' and wires' own delays, so the arrivals below are measured without derates too.
unset_timing_derate

# Measure the mean register clock arrivals
# They are the sign-off helper's, the same means that the port budgets count from.
set out [open $out_dir/clock_arrival_$corner.txt w]
foreach clock {core_clk ctrl_clk} {
  set mean [mean_clock_arrival $clock]
  puts $out [format "%s %.2f" $clock $mean]
  puts [format "sdf: %s mean register arrival %.1f ps at %s" $clock $mean $corner]
}
close $out

# Write the delays
write_sdf -divider / -digits 2 -no_timestamp $out_dir/layout_$corner.sdf
puts "sdf: wrote $out_dir/layout_$corner.sdf"
