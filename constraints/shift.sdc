# Scan shift

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks_test.sdc

# Select core_clk for the ctrl domain
set_case_analysis 1 [get_ports test_mode]
# Shift every chain
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/electrical.sdc
source $constraints_dir/grade.tcl

source /opt/signoff/sdc.tcl
source $constraints_dir/ports_test.sdc
