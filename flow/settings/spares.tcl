# Spare cell targets

# Cluster grid
# Each free rectangle of the core gets clusters on a grid of at most spare_pitch um in each axis, so that every
# cell has a cluster within half the pitch.
set spare_pitch 20.0

# Cluster mix, name and cell in the order that they stand in the cluster's two rows
# The gates are the small LVT gates of the fixes that the register file, frame control and accumulate control
# would need. The AO22 with an inverter serves as a multiplexer. Every gate input and the flop's data input
# are tied low by the cluster's own tie cell.
set spare_mix {
  nand2_0 NAND2xp5_ASAP7_75t_L
  nand2_1 NAND2xp5_ASAP7_75t_L
  nor2_0 NOR2xp33_ASAP7_75t_L
  nor2_1 NOR2xp33_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  xor2 XOR2xp5_ASAP7_75t_L
  aoi22 AOI22xp5_ASAP7_75t_L
  oai22 OAI22xp5_ASAP7_75t_L
  inv_0 INVx1_ASAP7_75t_L
  inv_1 INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_tie tielo
set spare_flop flop
set spare_flop_data_pin D
set spare_flop_clock_pin CLK

# Clusters that also hold a ctrl_clk flop
# The register file gathers by the AXI-Lite pins. Every cluster within spare_ctrl_reach um in both axes of the
# pins' centre, pulled spare_ctrl_inset um into the core, carries a flop on each clock, so that the ctrl_clk
# tree stays over the register file.
set spare_ctrl_pins {s_axil_*}
set spare_ctrl_inset 30.0
set spare_ctrl_reach 45.0
set spare_ctrl_flop {ctrl_flop SDFHx1_ASAP7_75t_L}

# Channel clusters
# The macro channels carry the macros' pin logic and the buffers that cross between columns, and no registers,
# so their clusters hold gates alone. A flop there would draw the core_clk tree into the channel.
set spare_channel_kinds_left_out {flop}

# Columns
# The free strips that span the core's height and are at least spare_min_column_width wide are, from west to
# east, the register column, correction, stokes and the image_out strip. The free area west of them is the
# corner-turn band, and the narrower runs between macros are channels, which carry the macros' pin logic and
# the buffers that cross between columns.
set spare_min_column_width 6.0
set spare_full_height_columns {reg corr stokes out}
set spare_west_column ct
set spare_channel_column chan

# Clocks of the spare flops
# Each takes the clock net of a named design register, read before the tree is built.
set spare_core_clock_register {u_image_out.out_valid$_SDFFE_PP0P_}
set spare_ctrl_clock_register {u_axil_regs.s_axil_rdata[0]$_DFFE_PP_}

# Revision tie cells
# The eight pairs stand side by side in one row, low cell first, at the centre of the AXI-Lite read data pins,
# pulled spare_revision_inset um into the core.
set spare_revision_pattern {u_axil_regs.u_metal_revision.g_bit*}
set spare_revision_pins {s_axil_rdata*}
set spare_revision_inset 12.0
