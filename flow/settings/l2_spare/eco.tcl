# Routed repair targets of the spare-cell revision

# Read those of drop and power recovery first
source [file join [file dirname [info script]] .. l2_power eco.tcl]

# Setup repair margin on the routed layout, in ps
# Release 2.1 repaired to 8 ps and signed off at +5.2 ps, +4.6 ps aged, on the port paths into the image_out
# strip. A metal revision must keep +5 ps at SS, aged too, so the routed repair aims 6 ps higher.
set eco_setup_margin 14

# Clock slew on the routed wires, in ps of the flow's own extraction
# The layouts of the revision read up to 45.2 ps at SS in the checks against the 45 ps limit, on a leaf-driver
# net of 22 leaves over 105 um, where the flow's extraction read 52.7 ps. A tree net over 50 ps there is shared
# by a second driver.
set eco_clock_slew_aim 50

# Port buffers
# On the layout with the register file's copies, repair at the tree stage rebuilt the first gates of
# m_axis_tready and left the port on an inverter and a NAND. The routed repair buffers any such port again.
set eco_port_buffer BUFx2_ASAP7_75t_L
