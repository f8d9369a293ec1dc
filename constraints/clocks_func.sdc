# Mission clocks

create_clock -name core_clk -period 714 [get_ports core_clk]

# ctrl_clk is defined on the buffer after the divider flop, because a generated clock on the flop's own output
# stops the clock tree builder. The clock mux behind the buffer passes it while test_mode is 0.
create_generated_clock -name ctrl_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clock_reset.u_ctrl_clk_buf.u_buf/Y]

# Pass only the divided clock through the clock mux
# Case analysis on test_mode leaves the mux's core_clk arc open in the timer, which would clock the ctrl domain
# with both clocks.
set_disable_timing -from B1 -to Y [get_cells u_clock_reset.u_ctrl_clk_mux.u_mux]

set_clock_uncertainty -setup 20 [get_clocks {core_clk ctrl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctrl_clk}]

set_max_transition -clock_path 45 [get_clocks {core_clk ctrl_clk}]
