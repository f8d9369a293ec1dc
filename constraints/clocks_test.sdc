# Test clock

# The clock mux hands core_clk to the ctrl domain while test_mode is 1, so no divided clock is defined here.
create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_max_transition -clock_path 45 [get_clocks core_clk]
