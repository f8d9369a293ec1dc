# Scan enable tree on the routed wires

source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source_settings cts
source_settings route
source_settings eco
set stage_dir $build_dir/eco

read_stage_corners eco
read_built_constraints
read_test_modes
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $kit_signal_layers -clock $cts_trunk_layers

# Count the pins over the slew limit
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set in [open $file]
  set count [regexp -all -line {VIOLATED} [read $in]]
  close $in
  return $count
}

# Time the tree on its extracted wires
# The tree is repaired on the global routes and then kept, and the detailed routes of a few of its nets came out
# long enough to break the 75 ps slew limit at SS. It is released here, with the port free, as for its repair.
time_extracted $stage_dir
lassign [buffer_tree $cts_scan_enable_port] cells nets
unset_dont_touch [get_cells $cells]
unset_dont_touch [get_nets $nets]
unset_case_analysis [get_ports $cts_scan_enable_port]
set before [slew_violators $stage_dir/scan_slew_before.txt]
puts "eco: $before pins over the slew limit on the routed wires"
if {$before == 0} {
  puts "eco: the scan_en tree needs nothing"
  exit
}

# Repair on the routed wires and route the edits
# The repair sizes and buffers on data paths too, so timing is repaired again with the routed stage's margins.
global_route -start_incremental
repair_design -slew_margin $eco_scan_enable_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
check_supplies
set_case_analysis 0 [get_ports $cts_scan_enable_port]
puts "eco: scan_en tree of [keep_buffer_tree $cts_scan_enable_port] buffers kept"

set wires [hold_wires [trunk_nets $cts_trunk_rule]]
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
release_wires $wires
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set in [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}
set antennas [check_antennas -report_file $stage_dir/antenna.txt]
puts "eco: $violations router violations, $antennas antenna violations"
set out [open $stage_dir/report.txt w]
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
close $out

# Save before extraction, which drops the router's patches
write_stage eco

# Report timing, trees and slew on extracted wires
time_extracted $stage_dir
unset_case_analysis [get_ports $cts_scan_enable_port]
puts "eco: [slew_violators $stage_dir/scan_slew_after.txt] pins over the slew limit after the repair"
set_case_analysis 0 [get_ports $cts_scan_enable_port]
report_slacks eco $stage_dir/slacks.txt
report_modes_setup $stage_dir
report_clock_tree $stage_dir/clocks.txt
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
