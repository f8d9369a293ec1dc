# Aged setup and hold

source [file dirname [info script]]/read_layout.tcl
set out_dir $::env(CHECK_OUT)

# Read the mode's constraints
# The grade script sees GRADE_AGED = 1 in the environment and adds the end-of-life share to late cell delays.
set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Load the parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
}

# Report slack, TNS and failing endpoints for setup and hold
# The end-of-life factor is written too, so that a run that missed the grade's aged derate shows as one.
set out [open $out_dir/slack.txt w]
puts $out "end_of_life [expr {[info exists ::grade_end_of_life] ? $::grade_end_of_life : 0}]"
foreach {check min_max} {setup max hold min} {
  set slack [sta::worst_slack -$min_max]
  set tns [sta::total_negative_slack -$min_max]
  set misses [sta::endpoint_violation_count $min_max]
  puts $out [format "${check}_worst_ps %.2f" $slack]
  puts $out [format "${check}_tns_ps %.2f" $tns]
  puts $out "${check}_misses $misses"
  puts [format "aged_timing: %s worst %.1f ps, TNS %.1f ps, %d endpoints missed" $check $slack $tns $misses]
}
close $out

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/hold_paths.txt
