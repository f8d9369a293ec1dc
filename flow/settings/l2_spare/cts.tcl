# Clock tree targets of the spare-cell revision

# Read those of drop and power recovery first
source [file join [file dirname [info script]] .. l2_power cts.tcl]

# ctrl_clk source
# The divider flop, its inverter, the clock buffer and the clock mux take the SLVT flavour after the tree is
# built. Release 2.1 left ctrl_clk 1.8 ps under its 450 ps limit, and a metal revision must keep it at 440 ps.
set cts_source_flavour SL

# Delay in front of the core_clk tree
# The first routed layout of the revision read its mean core_clk arrival 12.3, 11.0 and 10.5 ps early at SS, TT
# and FF against Release 2.0's, the point that the chip's tree is balanced to. A buffer in front of the tree's
# root moves every core_clk sink by about that.
set cts_root_delay BUFx12f_ASAP7_75t_SL

# Taps and gated roots
# On the first routed layouts of the revision, a tap that took a macro's gate reached 128 um on a BUFx16f and
# read 46.6 ps at SS, and the root buffer under the ingest's mask gate drove nine leaves over 68 um and read
# 52 ps at their inputs, against the 45 ps limit. Taps that take gates are sized as any long branch, and a gated
# root whose leaves span over 40 um shares them with a second buffer, and its gate takes an ICGx3 to drive both.
set cts_gate_taps_resized 1
set cts_gate_root_span 40.0
set cts_gate_root_split_gate ICGx3_ASAP7_75t_L

# Clock pin buffer
# The port stands within 0.1 ps of its 45 ps slew limit, so its wire must not grow. The buffer's input goes under
# the pin, and the row keeps clear beside the buffer, in um.
set cts_pin_buffer_clearance 0.324
set cts_pin_buffer_under_pin 1
