# ECO 1 routing

source [file dirname [file normalize [info script]]]/../flow/common.tcl
source $flow_dir/timing.tcl
source $flow_dir/port_budgets.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir

read_stage_corners edit
read_built_constraints
read_test_modes
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $kit_signal_layers -clock $cts_trunk_layers
keep_buffer_tree $cts_scan_enable_port

# Route the touched nets around the held trunk
proc route_held {stage_dir} {
  global cts_trunk_rule route_bottom_layer route_top_layer route_end_iteration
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
  return $violations
}

set violations [route_held $stage_dir]

# Save before extraction, which drops the router's patches
write_stage route

# Time the patched layout on extracted wires
time_extracted $stage_dir
if {$eco_port_budgets_routed} {
  read_port_budgets
}
report_slacks route $stage_dir/slacks_routed.txt
report_checks -path_delay max -to [get_pins {u_correction.clipped$_SDFF_PP0_/D}] -format full_clock_expanded \
  > $stage_dir/clip_path.txt

# Repair only where the patch left a miss
# Repair starts below the routed repair margins of the released flow, since the sign-off timer extracts on its
# own and read up to 1.8 ps less than the flow's timer on the released layout.
set setup_miss [expr {[sta::worst_slack_cmd max] < 1e-12 * $eco_setup_margin}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 1e-12 * $eco_hold_margin}]
set repaired 0
if {$setup_miss || $hold_miss} {
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  global_route -end_incremental
  global_connect
  check_placement -verbose
  check_supplies
  set violations [route_held $stage_dir]
  write_stage route
  time_extracted $stage_dir
  if {$eco_port_budgets_routed} {
    read_port_budgets
  }
  set repaired 1
}
puts "route: repair [expr {$repaired ? {run} : {not needed}}]"

set antennas [check_antennas -report_file $stage_dir/antenna.txt]
puts "route: $violations router violations, $antennas antenna violations"
set out [open $stage_dir/report.txt w]
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
puts $out "repaired $repaired"
close $out

report_slacks route $stage_dir/slacks.txt
report_modes_setup $stage_dir

# Report the touched nets
# Each line gives the net's worst slew at the slow corner and the setup slack through it.
set in [open $build_dir/edit/touched.txt]
set touched [split [string trim [read $in]] \n]
close $in
set out [open $stage_dir/touched_nets.txt w]
foreach name $touched {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, 1e12 * [sta::Pin_slew $pin $edge max])}]
    }
  }
  set slack [get_property [lindex [find_timing_paths -through [get_nets $name]] 0] slack]
  puts $out [format "%-20s pins %d slew_ps %.1f setup_slack_ps %.1f" $name \
    [llength [get_pins -of_objects [get_nets $name]]] $worst $slack]
}
close $out
report_clock_tree $stage_dir/clocks.txt
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
