# Placement targets

set place_density 0.60

# Timing repair at placement
# Clocks are ideal here. The setup margin stands in for the skew and wire that the tree and routing add.
set place_setup_margin 0.0
set place_max_utilization 0.75

# Activity for the drop estimate, until the workload's activity exists
set place_input_activity 0.2

# Buffer for a port whose own buffer setup repair took out
set place_port_buffer BUFx2_ASAP7_75t_L

# Clock entry
# The divider, its buffer and the clock mux are held in a fence at the middle of the south edge while they are
# placed, so that they sit beside the clock pin. The rest of clock_reset stays free, because core_rst reaches
# every unit within one cycle. The fence starts east of the pin and leaves the pin's own rows to the clock
# tree's pin buffers. It is lifted after legalization. Sizes in um.
set place_clock_entry_cells {u_clock_reset.divider* u_clock_reset.u_ctrl_clk_buf.* u_clock_reset.u_ctrl_clk_mux.*}
set place_clock_entry_size {8.0 1.08}
set place_clock_entry_offset 2.0

# The scan_en tree is repaired 10% under the slew limit, for the wires that routing adds
set place_scan_enable_port scan_en
set place_scan_enable_margin 10
