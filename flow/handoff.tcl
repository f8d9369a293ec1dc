# Hand-off views at one corner

source [file dirname [file normalize [info script]]]/common.tcl
# The routed repair's settings may add cell views
source_settings eco
set corner $::env(HANDOFF_CORNER)
set stage_dir $::env(HANDOFF_DIR)
set name $::env(HANDOFF_NAME)
file mkdir $stage_dir

# Read the kit at this corner only
# With several corners in one session a view takes the slow clock-to-output at the fast corner too.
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
read_db $stage_dir/$name.odb

# Extract the routed wires
# The kit has one set of extraction rules, so the three corners get the same wires. The cuts take the kit's
# via resistance, as in the sign-off's extraction and the own checks'.
source [file dirname $flow_dir]/scripts/via_resistance.tcl
set_kit_via_resistance $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $stage_dir/${name}_$corner.spef
read_spef $stage_dir/${name}_$corner.spef

# Read the mission constraints without port drivers
set ::sdc_view_without_drivers 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name ${name}_$corner $stage_dir/${name}_$corner.lib
puts "handoff: wrote ${name}_$corner.lib and ${name}_$corner.spef"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$name.lef
  puts "handoff: wrote $name.lef"
}
