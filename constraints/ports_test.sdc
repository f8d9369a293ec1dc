# Tester budgets

# Give every port 30% of the test period
# The tester drives and strobes all pins on core_clk, so the functional ports share the scan ports' budget.
set core_outside [at_mean_arrival core_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_outside -max 3000 $tester_inputs
set_input_delay {*}$core_outside -min 0 $tester_inputs
set_output_delay {*}$core_outside -max 3000 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
