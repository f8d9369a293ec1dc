# Routed repair targets of the spare-cell revision

# Read those of drop and power recovery first
source [file join [file dirname [info script]] .. l2_power eco.tcl]

# Port budgets picked on the unrouted tree
# The revision's layout was repaired and judged with these budgets, and its setup goal rests on the SLVT step
# below, so it keeps them until its layout changes for another reason.
set eco_port_budgets_routed 0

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
# m_axis_tready and left the port on an inverter and a NAND. The routed repair buffers any such input again, with
# an SLVT buffer, since the port's path into image_out is the slowest of the block.
set eco_port_buffer BUFx4_ASAP7_75t_SL

# SLVT views of the routed ECO
# The last step of the routed repair takes logic cells to SLVT, so the simple and OA views are read from that
# stage on, by the finishing stage and by the hand-off too. Earlier stages never see them, and repair may not
# use their cells.
set eco_slvt_libs [list $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $kit_dir/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]
lappend kit_slow_libs {*}$eco_slvt_libs
if {[info exists corner_libs]} {
  dict lappend corner_libs slow {*}$eco_slvt_libs
  dict lappend corner_libs fast {*}[lmap lib $eco_slvt_libs {string map {_SS_ _FF_} $lib}]
}
foreach family {AND FA HA MAJ NAND NOR OR TIEHI TIELO XNOR XOR O2A1O1I OA} {
  lappend kit_dont_use ${family}*_ASAP7_75t_SL
}

# SLVT on the slowest paths, in ps of the flow's slack at SS
# The layout with the register file's copies read +14.0 ps in the flow after the repair and +1.9 ps in sign-off,
# on the path from m_axis_tready into image_out, whose capture flops the tree clocks 15 ps before the mean, and a
# repair to 24 ps gave +6.4 and -9.1 ps. Paths under 22 ps take SLVT logic after routing.
set eco_slvt_slack 22
