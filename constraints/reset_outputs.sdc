# Reset assertion to the ports and registers

# Time the set arcs of the reset synchronizers
# The timer leaves asynchronous set and clear arcs out unless this is set. rst_n sets the second stage of each
# synchronizer, and that output closes the port enables and resets the registers behind them.
set ::sta_preset_clear_arcs_enabled 1

# Count the bounds from the core edge at the registers
# The input budget of rst_n is referred to the register nearest the mean clock arrival, and the timer adds that
# register's clock latency to the arrival even where the bound ignores clock latency. With both corners loaded
# the slow one's latency is taken, and before the tree there is none.
set reset_reference_ps [mean_clock_arrival core_clk slow]
set reset_input_ps 357

# Bound the handshake outputs
# Each must fall within one core cycle of rst_n falling, pin to pin. The timer also counts each port's output
# budget into these port-to-port paths.
set reset_to_output_ps [expr {$reset_reference_ps + $reset_input_ps + 714}]
set_max_delay -ignore_clock_latency [expr {$reset_to_output_ps + 320}] \
  -from [get_ports rst_n] -to [get_ports s_axis_tready]
set_max_delay -ignore_clock_latency [expr {$reset_to_output_ps + 285}] \
  -from [get_ports rst_n] -to [get_ports m_axis_tvalid]
set_max_delay -ignore_clock_latency [expr {$reset_to_output_ps + 715}] \
  -from [get_ports rst_n] -to [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}]

# Bound the registers and clock gates behind the port enables
# The assertion is asynchronous, and these registers are held in reset from the next edges on whatever they take
# at the first one. One ctrl_clk period from the core edge bounds them in place of the core cycle that the clocks
# would give. The synchronizers' set pins keep their recovery and removal checks.
set reset_data_pins [get_pins -hierarchical */ENA]
foreach pin [all_registers -data_pins] {
  if {![regexp {^u_clock_reset\.u_\w+_sync\..*/(SETN|RESETN)$} [get_full_name $pin]]} {
    lappend reset_data_pins $pin
  }
}
set_max_delay -ignore_clock_latency [expr {$reset_reference_ps + 1428}] -from [get_ports rst_n] -to $reset_data_pins
