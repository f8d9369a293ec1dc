# AXI4-Lite on ctrl_clk

set ctrl_outside [at_mean_arrival ctrl_clk]

set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$ctrl_outside -max 715 $axil_inputs
set_input_delay {*}$ctrl_outside -min 0 $axil_inputs

set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$ctrl_outside -max 715 $axil_outputs
set_output_delay {*}$ctrl_outside -min 0 $axil_outputs
