# Routed repair
# It starts from the routed stage, or from the clock slew stage where the layout has one (ECO_SOURCE), so that
# it repairs timing on the final tree.

source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source $flow_dir/port_budgets.tcl
source_settings cts
source_settings route
source_settings eco
set stage_dir $build_dir/eco

set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
read_stage_corners $source_stage
read_built_constraints
read_test_modes
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $kit_signal_layers -clock $cts_trunk_layers
keep_buffer_tree $cts_scan_enable_port

# Time the routed layout
time_extracted $stage_dir
if {$eco_port_budgets_routed} {
  read_port_budgets
}
report_slacks eco $stage_dir/slacks_routed.txt
set setup_miss [expr {[sta::worst_slack_cmd max] < 1e-12 * $eco_setup_margin}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 1e-12 * $eco_hold_margin}]
if {!$setup_miss && !$hold_miss} {
  puts "eco: nothing to repair"
  file copy -force $build_dir/$source_stage/report.txt $stage_dir/report.txt
  if {$source_stage ne "route"} {
    file copy -force $build_dir/$source_stage/drc.rpt $stage_dir/drc.rpt
  }
  write_stage eco
  report_slacks eco $stage_dir/slacks.txt
  report_modes_setup $stage_dir
  report_clock_tree $stage_dir/clocks.txt
  exit
}

# Repair with the edits routed afterwards
global_route -start_incremental
if {$setup_miss} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin

# Pad the hold ends that repair left
# Each gets a buffer in front of its pin, on a net of its own.
set padded 0
foreach pin [all_registers -data_pins] {
  if {[sta::Pin_slack $pin rise min] < 0 || [sta::Pin_slack $pin fall min] < 0} {
    set name [string map {. _ / _ $ _ [ _ ] _} [get_full_name $pin]]
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_full_name $pin] \
      -buffer_name ${name}_hold -net_name ${name}_hold_net
    incr padded
  }
}
puts "eco: $padded hold ends padded by hand"
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
check_supplies

# Route the touched nets around the held trunk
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

# Report timing and trees on extracted wires
time_extracted $stage_dir
if {$eco_port_budgets_routed} {
  read_port_budgets
}
report_slacks eco $stage_dir/slacks.txt
report_modes_setup $stage_dir
report_clock_tree $stage_dir/clocks.txt
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
