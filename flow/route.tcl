# Routing

source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source_settings cts
source_settings route
set stage_dir $build_dir/route

read_stage_corners cts
read_built_constraints
source $kit_rc
set_wire_rc -clock -layer $corner_clock_wire_layer
set_dont_use $kit_dont_use
set_routing_layers -signal $kit_signal_layers -clock $cts_trunk_layers

# Route globally
# Overflow stops the stage here, before the detailed router starts.
set_global_routing_layer_adjustment $kit_signal_layers $route_layer_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slacks route $stage_dir/slacks_global.txt

# Repair timing on the global routes
global_route -start_incremental
set kept [repair_buffer_tree $cts_scan_enable_port -global_routing $route_scan_enable_margin]
puts "route: scan_en tree of $kept buffers kept"
read_test_modes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_slacks route $stage_dir/slacks_repaired.txt

# Repair antennas
# The kit has no diode cell, so a violation would be cured by layer changes alone. Its LEF states no antenna
# rules, so the checks find nothing on this kit.
set antennas [check_antennas -report_file $stage_dir/antenna_global.txt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only -ratio_margin $route_antenna_margin
}

# Route in detail, the trunk first
route_trunk_first $cts_trunk_rule $stage_dir/drc.rpt $route_trunk -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.txt]
set violations 0
foreach report [list $stage_dir/drc.rpt.trunk $stage_dir/drc.rpt] {
  if {[file exists $report]} {
    set in [open $report]
    incr violations [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
  }
}
puts "route: $violations router violations, $antennas antenna violations"
set out [open $stage_dir/report.txt w]
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
close $out

# Save the routed layout before extraction, which drops the router's patches
write_stage route

# Report timing and trees on extracted wires
time_extracted $stage_dir
report_slacks route $stage_dir/slacks.txt
report_clock_tree $stage_dir/clocks.txt
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
