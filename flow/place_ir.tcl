# Drop at placement with the workload's activity

source [file dirname [info script]]/common.tcl
source_settings power

# IR_STAGE names a later stage to solve instead, such as cts, whose tree buffers placement does not have yet
set ir_stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
set stage_dir $build_dir/${ir_stage}_ir
file mkdir $stage_dir

# Read the placed layout at the corner of the drop check
# Sign-off judges the drop at the typical corner, so its views and supply stand in for the slow ones here.
set corner $::env(IR_CORNER)
set supply [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach macro $kit_macros {
  read_lef $kit_dir/lef/$macro.lef
}
foreach lib $kit_slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach macro $kit_macros {
  read_liberty $kit_dir/lib/NLDM/$macro.lib
}
read_db $build_dir/$ir_stage/$design.odb
read_constraints $::env(SDC_FILES)
source $kit_rc
estimate_parasitics -placement

# Annotate the workload
# The simulation names the registers and ports as the netlist keeps them, and the timer carries their activity
# through the logic between them.
read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
report_power > $stage_dir/power.txt

# Set the macros' powers and the power-only layers' resistance
set block [ord::get_db_block]
foreach {layer resistance} $pg_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $pg_macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $pg_macro_power $master]
  }
}

# Solve each rail from its bump pads
set report [open $stage_dir/ir_drop.txt w]
puts $report "corner $corner supply $supply activity $::env(IR_ACTIVITY)"
foreach net $kit_supply_nets {
  set pads $stage_dir/$net.vsrc
  set in [open $build_dir/power/$net.vsrc]
  set out [open $pads w]
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    lset fields end [format " %.3f" [expr {$net eq "VDD" ? $supply : 0.0}]]
    puts $out [join $fields ,]
  }
  close $in
  close $out
  analyze_power_grid -net $net -vsrc $pads -voltage_file $stage_dir/$net.voltage.csv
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
  puts "${ir_stage}_ir: $line"
  puts $report $line
}
close $report
