# Mission mode

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks_func.sdc

# Clock the ctrl domain from the divider
set_case_analysis 0 [get_ports test_mode]
# Keep the scan flops on their data inputs
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/electrical.sdc
source $constraints_dir/grade.tcl

source /opt/signoff/sdc.tcl
source $constraints_dir/ports_stream.sdc
source $constraints_dir/ports_axil.sdc
source $constraints_dir/ports_control.sdc
