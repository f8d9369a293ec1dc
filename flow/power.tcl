# Power grid

source [file dirname [info script]]/common.tcl
source_settings power
set stage_dir $build_dir/power

read_stage floorplan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Work out the strap offsets that follow the bump grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2000.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2000.0}]
lassign [dict get $pg_pad_origin VDD] dx dy
set pad_x [expr {$centre_x + $dx}]
set pad_y [expr {$centre_y + $dy}]
proc bump_offset {pad core_edge pitch} {
  set centre [expr {$pad - $pitch / 2.0 - $core_edge}]
  expr {$centre - floor($centre / $pitch) * $pitch}
}

# Add the straps that a derivative finds from its floorplan
if {[llength [info procs own_straps]]} {
  lappend pg_straps {*}[own_straps $block]
}

# Lay the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $kit_supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $pg_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pg_rail_width -followpins
foreach {layer strap} $pg_straps {
  lassign $strap width spacing pitch offset
  if {$offset eq "AUTO"} {
    set vertical [expr {$layer in {M7 M9}}]
    set offset [bump_offset [expr {$vertical ? $pad_x : $pad_y}] [expr {$vertical ? $core_x0 : $core_y0}] $pitch]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [format %.3f $offset] -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
foreach {layers cut_pitch} $pg_cut_pitch {
  add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch
}

# Reach the macro pins
# The macros take their supply on M4, and the M5 straps of the core grid cross them.
define_pdn_grid -name macros -macro -cells $kit_macros -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies
foreach net $kit_supply_nets {
  check_power_grid -net $net
}

# Write the pad feeds
# One source per pad, as wide as the pad, on the rail's top straps.
set supply $pg_supply
foreach net $kit_supply_nets {
  lassign [dict get $pg_pad_origin $net] dx dy
  set x0 [expr {$centre_x + $dx - ceil(($centre_x + $dx - $core_x0) / $pg_pad_pitch) * $pg_pad_pitch}]
  set y0 [expr {$centre_y + $dy - ceil(($centre_y + $dy - $core_y0) / $pg_pad_pitch) * $pg_pad_pitch}]
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set out [open $stage_dir/$net.vsrc w]
  set count 0
  for {set x $x0} {$x <= $core_x1} {set x [expr {$x + $pg_pad_pitch}]} {
    for {set y $y0} {$y <= $core_y1} {set y [expr {$y + $pg_pad_pitch}]} {
      if {$x < $core_x0 || $y < $core_y0} {
        continue
      }
      puts $out [format "%.3f, %.3f, %.1f, %.3f" $x $y $pg_pad_size $volts]
      incr count
    }
  }
  close $out
  puts "power: $count $net pads"
}

# Estimate the drop from the macros alone
# The cells are not placed yet, so this run carries the specification's macro powers, which dominate the
# macro bands. The placement stage repeats it with the cells.
source $kit_rc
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
  analyze_power_grid -net $net -vsrc $stage_dir/$net.vsrc -voltage_file $stage_dir/$net.voltage.csv
  set worst 0.0
  set in [open $stage_dir/$net.voltage.csv]
  gets $in
  while {[gets $in line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $in
  set line [format "%s worst drop %.2f mV, %.2f%% of %.2f V, limit %.1f%%" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply}] $supply $pg_ir_limit_pct]
  puts "power: $line"
  puts $report $line
}
close $report

write_stage power
