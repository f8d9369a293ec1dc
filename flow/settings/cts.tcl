# Clock tree targets

# Tree cells
# LVT buffers only, because the tree must meet its slew at the slow corner. The root drives the trunk from the
# south pin to the middle of the core.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L

# Aims of the builder, in ps
# Skew and slew keep some room under the specification's 60 ps and 45 ps for the routed wires, which raised the
# slew at some branch nets by 5 ps over the builder's aim. Leaves of up to 40 sinks take a level out of the tree,
# about 30 ps of insertion at the slow corner.
set cts_max_skew 40
set cts_max_slew 38
set cts_leaf_fanout 40

# Limits that the stage reports against, in ps
set cts_insertion_limits {core_clk 380 ctrl_clk 450}
set cts_skew_limit 60
set cts_slew_limit 45

# Trunk
# Every clock net that reaches no register or macro pin is routed on M5 and M6 at twice the spacing. It keeps the
# default width, because M5 and M6 take only the widths of their width tables (0.024 and 0.12 um on M5, 0.032
# and 0.16 um on M6), and a double-width wire needed so many tracks that the router moved it to M7 in the
# crowded macro channels.
set cts_trunk_layers M5-M6
set cts_trunk_rule clock_trunk
set cts_trunk_width {M5:M6 *1}
set cts_trunk_spacing {M5:M6 *2}

# Macro clock pins
# The macros are taken off the net while the builder works, then each gets its own buffer on the branch net
# above its nearest leaf, so that it is clocked a little earlier than the flops around it. A macro clock pin
# loads 25 fF, so its buffer is a large one.
set cts_macro_clock_pin clk
set cts_macro_buffer BUFx12_ASAP7_75t_L
set cts_macros_per_branch 3
set cts_macro_branch_driver BUFx24_ASAP7_75t_L

# Clock pin and divider
# The port's driver gives 45 ps of slew at 5.6 fF, and the specification's load takes 5 fF of that, so the pin
# buffer is the kit's buffer with the least input (HB1xp67, 0.31 fF) and stands right at the pin. It is too weak
# for the root, so a BUFx4 beside it drives the root and the divider's clock pin. Where placement leaves the
# divider over 60 um away, it hangs on that net through repeaters and a buffer of its own.
set cts_clock_port core_clk
set cts_pin_buffer HB1xp67_ASAP7_75t_L
set cts_pin_driver BUFx4_ASAP7_75t_L
set cts_sink_clock_pin CLK
set cts_divider_buffer BUFx4_ASAP7_75t_L
set cts_clock_mux u_clock_reset.u_ctrl_clk_mux.u_mux
set cts_repeater_distance 60

# Scan enable, free while its tree is repaired 10% under the slew limit
set cts_scan_enable_port scan_en
set cts_scan_enable_margin 10

# Buffer between a clock net and a scan input that it drives
set cts_scan_link_buffer BUFx2_ASAP7_75t_L

# Timing repair after the tree, in ps
set cts_setup_margin 0
set cts_hold_margin 15
