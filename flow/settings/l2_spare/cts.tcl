# Clock tree targets of the spare-cell revision

# Read those of drop and power recovery first
source [file join [file dirname [info script]] .. l2_power cts.tcl]

# ctrl_clk source
# The divider flop, its inverter, the clock buffer and the clock mux take the SLVT flavour after the tree is
# built. Release 2.1 left ctrl_clk 1.8 ps under its 450 ps limit, and a metal revision must keep it at 440 ps.
set cts_source_flavour SL

# Leaves of 16 sinks at most
# With the register file's copies of the core state, the tree builder found too little room for small leaves and
# drove up to 40 sinks from each. That tree read 380.1 ps of core_clk insertion at SS, 47 ps of skew and one
# trunk pin at 51.6 ps. With leaves of 16 at most it reads 368.5 ps, and its mean arrival lies within 1.4 ps of
# Release 2.0's at every corner without the buffer that Release 2.2 first had in front of the root.
set cts_leaf_fanout 16

# Taps and gated roots
# On the first routed layouts of the revision, a tap that took a macro's gate reached 128 um on a BUFx16f and
# read 46.6 ps at SS, and the root buffer under the ingest's mask gate drove nine leaves over 68 um and read
# 52 ps at their inputs, against the 45 ps limit. Taps that take gates are sized as any long branch, and a gated
# root whose leaves span over 40 um shares them with a second buffer, and its gate takes an ICGx3 to drive both.
set cts_gate_taps_resized 1
set cts_gate_root_span 40.0
set cts_gate_root_split_gate ICGx3_ASAP7_75t_L

# Taps above the gates
# A tap that feeds a branch driver and a macro's gate is trunk, and takes the trunk rule once the gates are in.
set cts_gate_taps_trunk 1

# Clock pin buffer
# The port stands within 0.1 ps of its 45 ps slew limit, so its wire must not grow. The buffer's input goes under
# the pin, and the row keeps clear beside the buffer, in um.
set cts_pin_buffer_clearance 0.324
set cts_pin_buffer_under_pin 1
