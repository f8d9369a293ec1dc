# Resolved constraints of one mode at one corner

source [file dirname [file normalize [info script]]]/../flow/settings/kit.tcl

# Read a derivative's own kit settings after the common ones
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  set own_kit [file normalize $::env(FLOW_SETTINGS)]/kit.tcl
  if {[file exists $own_kit]} {
    source $own_kit
  }
}

# Read the cell views that the routed repair adds
# A derivative's routed repair settings may take cells to views that its kit settings do not read.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  set own_eco [file normalize $::env(FLOW_SETTINGS)]/eco.tcl
  if {[file exists $own_eco]} {
    source $own_eco
  }
}
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set design $::env(HANDOFF_NAME)

# Read the final netlist and its wires at this corner
foreach lib $kit_slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach macro $kit_macros {
  read_liberty $kit_dir/lib/NLDM/$macro.lib
}
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/${design}_$corner.spef

# Read the mode behind the built tree
# Port budgets then count from the register nearest the mean clock arrival at this corner, which the written
# file names as each delay's reference pin. The choice can differ between corners.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints with every value resolved
set sdc_file $handoff_dir/${design}_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc_file

# Keep the set arcs timed in the written file
# The written file holds no timer variables, and without this one its reset bounds match no path.
if {[info exists ::sta_preset_clear_arcs_enabled] && $::sta_preset_clear_arcs_enabled} {
  set stream [open $sdc_file a]
  puts $stream "set ::sta_preset_clear_arcs_enabled 1"
  close $stream
}
puts "handoff: wrote [file tail $sdc_file]"
