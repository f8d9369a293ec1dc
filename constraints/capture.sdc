# Scan capture

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks_test.sdc

# Select core_clk for the ctrl domain
set_case_analysis 1 [get_ports test_mode]
# Capture through the functional inputs of the scan flops
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/electrical.sdc
source $constraints_dir/grade.tcl

source /opt/signoff/sdc.tcl
source $constraints_dir/ports_test.sdc
