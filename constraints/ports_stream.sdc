# Sample and image streams

set core_outside [at_mean_arrival core_clk]

# Sample stream from the channelizer
set sample_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 320 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 320 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Image stream
set image_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$core_outside -max 285 $image_outputs
set_output_delay {*}$core_outside -min 0 $image_outputs
set_input_delay {*}$core_outside -max 285 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
