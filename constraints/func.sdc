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

# Bound the reset assertion where the release asks for it
# Releases 1.0 to 2.1 were laid out and signed off without these bounds, so only a release that sets
# RESET_OUTPUT_BOUND to 1 reads them.
if {[info exists ::env(RESET_OUTPUT_BOUND)] && $::env(RESET_OUTPUT_BOUND) eq "1"} {
  source $constraints_dir/reset_outputs.sdc
}
