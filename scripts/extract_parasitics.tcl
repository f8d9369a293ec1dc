# Parasitics of a routed layout

source [file dirname [info script]]/read_layout.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
puts "parasitics: wrote $::env(CHECK_SPEF)"
