# Parasitics of a routed layout, with the kit's via resistance, as the sign-off extracts them

source [file dirname [info script]]/read_layout.tcl
source [file dirname [info script]]/via_resistance.tcl

set_kit_via_resistance $kit_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
puts "parasitics: wrote $::env(CHECK_SPEF)"
