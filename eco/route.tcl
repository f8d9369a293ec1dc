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

# Find the routed signal nets near the touched ones
# Every net with a wire within the margin of the box around a touched net's pins, the touched nets apart.
proc nets_near {touched margin} {
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach name $touched {
    set xs {}
    set ys {}
    foreach iterm [[$block findNet $name] getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs]} {
      lappend areas [list [expr {[tcl::mathfunc::min {*}$xs] - $grow}] [expr {[tcl::mathfunc::min {*}$ys] - $grow}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $grow}] [expr {[tcl::mathfunc::max {*}$ys] + $grow}]]
    }
  }
  set near {}
  foreach net [$block getNets] {
    if {[$net getName] in $touched || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || \
      [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend near $net
        break
      }
    }
  }
  return $near
}

# Route the touched nets around the held trunk and neighbours
# The router also moves the wires of untouched neighbours to make room, so the nets near the touched ones are
# held as the trunk is, and the patch reroutes only the nets that it touched.
proc route_held {stage_dir} {
  global cts_trunk_rule route_bottom_layer route_top_layer route_end_iteration build_dir
  set in [open $build_dir/edit/touched.txt]
  set touched [split [string trim [read $in]] \n]
  close $in
  set neighbours [nets_near $touched 5]
  puts "route: [llength $neighbours] nets near the touched ones held"
  set wires [hold_wires [concat [trunk_nets $cts_trunk_rule] $neighbours]]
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
# own and read up to 1.8 ps less than the flow's timer on the released layout. Where the routed repair itself
# left the layout under a margin, repair starts only below the slack that it left, so that the patch's routing
# does not repair, and reroute, what the patch never touched. The stage's slack table rounds to 0.1 ps.
proc worst_figure {file field} {
  set in [open $file]
  set worst {}
  foreach line [split [read $in] \n] {
    set at [lsearch -exact $line $field]
    if {$at >= 0} {
      set value [lindex $line [expr {$at + 1}]]
      set worst [expr {$worst eq "" ? $value : min($worst, $value)}]
    }
  }
  close $in
  if {$worst eq ""} {
    error "route: $file holds no $field"
  }
  return $worst
}
set base_slacks [file dirname [file dirname $::env(ECO_START)]]/eco/slacks.txt
set setup_floor [expr {min($eco_setup_margin, [worst_figure $base_slacks wns_ps] - 0.1)}]
set hold_floor [expr {min($eco_hold_margin, [worst_figure $base_slacks hold_ps] - 0.1)}]
puts "route: repair below $setup_floor ps of setup and $hold_floor ps of hold"
set setup_miss [expr {[sta::worst_slack_cmd max] < 1e-12 * $setup_floor}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 1e-12 * $hold_floor}]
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
