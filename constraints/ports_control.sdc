# Reset, sync and scan ports

set core_outside [at_mean_arrival core_clk]

# Release rst_n within half a core cycle
# The chip releases rst_n from one register at its clock root and spreads it over the die to every slice, much
# as it spreads sync_in (390 ps). Half the period leaves the other half for the short path from the pin to the
# two synchronizers beside it and for their recovery time.
set_input_delay {*}$core_outside -max 357 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# Bound the paths behind the port enables
# rst_n also reaches the port enables, which gate the handshake outputs and the handshakes inside ingest and
# image_out. Those enables cannot move at the release, because the flops behind them are still in reset then, and
# the assertion is asynchronous. These paths are bounded to one ctrl_clk period, budgets included, in place of
# the core cycle that the clocks give. The synchronizers' asynchronous pins are among the data pins and are left
# out, so the release stays a single-cycle recovery and removal check there. Clock gate enables keep the core cycle.
set reset_enable_pins {}
foreach pin [all_registers -data_pins] {
  if {![string match "u_clock_reset.u_*_sync.*" [get_full_name $pin]]} {
    lappend reset_enable_pins $pin
  }
}
set_max_delay -ignore_clock_latency 1428 -from [get_ports rst_n] -to $reset_enable_pins
# Bound the handshake outputs behind the port enables
# These must fall within one ctrl_clk period of rst_n falling at the pin. The timer adds the input budget of rst_n
# and the output budget of each port to these port-to-port paths, so the bound is 1428 ps plus 357 ps plus the
# largest output budget (715 ps on AXI4-Lite). The pins lie on opposite edges of the die.
set_max_delay -ignore_clock_latency 2500 -from [get_ports rst_n] -to [get_ports {s_axis_tready m_axis_tvalid
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]

# Sync from timing distribution
set_input_delay {*}$core_outside -max 390 [get_ports sync_in]
set_input_delay {*}$core_outside -min 0 [get_ports sync_in]

# Scan ports
# The chains carry nothing while scan_en is low, but every port needs a budget in every mode. The scan ports get
# half the period here, and the tester budgets in the test modes.
set_input_delay {*}$core_outside -max 357 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 357 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
