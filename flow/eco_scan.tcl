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

# Find the tree nets over the aim on their routed wires
# A derivative may set an aim. The flow's extraction reads these nets about 15% higher than the checks' own.
set clock_nets {}
if {[info exists eco_clock_slew_aim]} {
  lassign [clock_tree_pins] sinks tree
  foreach pin [concat $sinks $tree] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, 1e12 * [sta::Pin_slew $pin $edge max])}]
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$slew > $eco_clock_slew_aim && $net ni $clock_nets} {
      lappend clock_nets $net
      puts [format "eco: clock net %s reads %.1f ps at %s" $net $slew [get_full_name $pin]]
    }
  }
}
if {$before == 0 && ![llength $clock_nets]} {
  puts "eco: the scan_en tree needs nothing"
  exit
}

# Repair on the routed wires and route the edits
# The repair sizes and buffers on data paths too, so timing is repaired again with the routed stage's margins.
global_route -start_incremental

# Share each tree net over the aim with a second driver
# A copy of the driver beside it, on the same input net, takes the farther half of the loads, so that each
# drives half the wire. The touched nets lose their wires and are routed again.
set rerouted {}
foreach name $clock_nets {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "eco: $name is not driven by a tree buffer and is left as it is"
    continue
  }
  set driver_inst [$driver getInst]
  lassign [$driver getAvgXY] -> x0 y0
  set by_reach {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] -> x y
      lappend by_reach [list [expr {abs($x - $x0) + abs($y - $y0)}] $load]
    }
  }
  if {[llength $by_reach] < 2} {
    puts "eco: $name has one load and is left as it is"
    continue
  }
  set far [lrange [lsort -integer -index 0 $by_reach] [expr {[llength $by_reach] / 2}] end]
  set copy [odb::dbInst_create $block [$driver_inst getMaster] [$driver_inst getName]_copy]
  lassign [$driver_inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block ${name}_copy]
  set feed [[$driver_inst findITerm A] getNet]
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $copy_net
  foreach entry $far {
    set load [lindex $entry 1]
    $load disconnect
    $load connect $copy_net
  }
  foreach piece [list $net $copy_net $feed] {
    if {[$piece getWire] ne "NULL"} {
      odb::dbWire_destroy [$piece getWire]
    }
    $piece setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $piece setNonDefaultRule [$net getNonDefaultRule]
    }
    lappend rerouted [$piece getName]
  }
  puts "eco: $name shared, [llength $far] of [llength $by_reach] loads on [$copy getName]"
}

# Buffer the bare inputs again
# Repair after the tree step can rebuild an input's first gate, so that the port drives logic with no buffer
# between, which sign-off refuses. The buffer goes in ahead of the repair below, which then times it.
if {[info exists eco_port_buffer]} {
  set added 0
  foreach port [all_inputs -no_clocks] {
    set bare 0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
        set bare 1
      }
    }
    if {$bare} {
      set name [get_full_name $port]
      set safe [string map {[ _ ] _} $name]
      insert_buffer -buffer_cell $eco_port_buffer -net $name -buffer_name ${safe}_port_buffer \
        -net_name ${safe}_port_net
      set port_net [[[ord::get_db_block] findBTerm $name] getNet]
      if {[$port_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$port_net getWire]
      }
      lappend rerouted [$port_net getName]
      puts "eco: $name buffered"
      incr added
    }
  }
  puts "eco: $added bare inputs buffered"
  detailed_placement
}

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

set held {}
foreach net [trunk_nets $cts_trunk_rule] {
  if {[$net getName] ni $rerouted} {
    lappend held $net
  }
}
set wires [hold_wires $held]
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

# Take the logic of the slowest paths to SLVT
# Sign-off reads the routed layout up to 15 ps slower than the flow on the port paths into image_out. Every logic
# cell on a path with less than the set slack moves to the SLVT cell of the same footprint, which needs no new
# wires. Buffers, inverters and flops keep their flavour, so the hold buffers and the scan chains keep their delay.
if {[info exists eco_slvt_slack]} {
  estimate_parasitics -global_routing
  set eco_block [ord::get_db_block]
  set swapped {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $eco_slvt_slack] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$eco_block findInst [get_full_name $cell]]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [$inst getName] in $swapped || ![string match *_ASAP7_75t_L $master] ||
          [regexp {^(BUF|HB|INV|CKINV|DFF|SDF|DHL|DLL|ICG|TIE)} $master]} {
        continue
      }
      set faster [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        lappend swapped [$inst getName]
      }
    }
  }
  puts "eco: [llength $swapped] cells on paths under $eco_slvt_slack ps taken to SLVT"
  report_slacks eco $stage_dir/slacks_slvt.txt
}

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
