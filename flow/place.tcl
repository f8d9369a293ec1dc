# Placement

source [file dirname [info script]]/common.tcl
source_settings floorplan
source_settings place
source_settings power
set stage_dir $build_dir/place

read_stage scan
read_constraints $::env(SDC_FILES)
check_constraints $stage_dir/check_setup.txt
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $kit_signal_layers -clock $kit_clock_layers
check_macros

# Keep the scan_en tree
# scan_en is constant in every mode, so repair would take the tree's buffers out as useless.
puts "place: scan_en tree of [keep_buffer_tree $place_scan_enable_port] buffers kept"

# Fence clock_reset at the clock pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm $fp_clock_port] getBPins] 0] getBBox]
lassign $place_clock_entry_size width height
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set region [odb::dbRegion_create $block clock_entry]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$pin_x + round($place_clock_entry_offset * $dbu)}] [$core yMin] \
  [expr {$pin_x + round(($place_clock_entry_offset + $width) * $dbu)}] [expr {[$core yMin] + round($height * $dbu)}]
set group [odb::dbGroup_create $region clock_entry]
set fenced 0
foreach inst [$block getInsts] {
  foreach pattern $place_clock_entry_cells {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr fenced
      break
    }
  }
}
puts "place: $fenced cells fenced at the clock pin"

# Buffer the ports
buffer_ports

# Place for timing
global_placement -timing_driven -routability_driven -density $place_density -incremental
estimate_parasitics -placement

# Repair slew, load and fanout, then setup
repair_design
repair_timing -setup -setup_margin $place_setup_margin

# Legalize, then repair again from legal positions
# Repair puts new and rebuilt cells where their wires meet, which can lie over a macro, and legalization then
# moves them to the macro's edge. A full adder went 17 um west, over a Stokes plane macro and away from its
# load, and left its path 80 ps short at 240 ps of slew.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin

# Repair the scan_en tree
puts "place: scan_en tree of [repair_buffer_tree $place_scan_enable_port -placement $place_scan_enable_margin] buffers kept"

# Buffer the ports again where setup repair took their buffers out
# A port that reaches logic with no buffer between fails the sign-off check of port buffers. The new buffers are
# kept from later repair.
set rebuffered [buffer_bare_ports $place_port_buffer]
if {[llength $rebuffered]} {
  set_dont_touch [get_cells $rebuffered]
}
puts "place: [llength $rebuffered] ports buffered again"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Lift the fence
# The clock tree puts its pin buffer beside the pin, which an exclusive fence would push away.
set farthest 0.0
foreach inst [$group getInsts] {
  lassign [$inst getLocation] x y
  set farthest [expr {max($farthest, (abs($x - $pin_x) + abs($y - [$pin_box yMax])) / double($dbu))}]
}
puts [format "place: fenced cells within %.1f um of the clock pin" $farthest]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
global_connect
check_supplies
estimate_parasitics -placement

# Report timing and area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set utilization [expr {$used / $core_area}]
set report [open $stage_dir/report.txt w]
foreach line [list \
  [format "cells %d" $cells] \
  [format "utilization %.1f%%" [expr {100 * $utilization}]] \
  [format "wns_ps %.1f" [sta::worst_slack -max]] \
  [format "tns_ps %.1f" [sta::total_negative_slack -max]]] {
  puts "place: $line"
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
if {$utilization > $place_max_utilization} {
  error [format "place: utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $place_max_utilization}]]
}

# Estimate the drop with the cells placed
set_power_activity -input -activity $place_input_activity
foreach {layer resistance} $pg_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $pg_macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $pg_macro_power $master]
  }
}
set report [open $stage_dir/ir_drop.txt w]
foreach net $kit_supply_nets {
  analyze_power_grid -net $net -vsrc $build_dir/power/$net.vsrc -voltage_file $stage_dir/$net.voltage.csv
  set worst 0.0
  set in [open $stage_dir/$net.voltage.csv]
  gets $in
  while {[gets $in line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $pg_supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $in
  set line [format "%s worst drop %.2f mV, %.2f%% of %.2f V, limit %.1f%%" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $pg_supply}] $pg_supply $pg_ir_limit_pct]
  puts "place: $line"
  puts $report $line
}
close $report

write_stage place
