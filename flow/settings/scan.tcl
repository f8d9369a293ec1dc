# Scan targets

set scan_chains 16
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_test_port test_mode

# Flip-flops and their scan twins
# The kit's scan flops have QN only, like the flops that they replace, so each chain inverts at every stage.
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Kept off the chains
# The reset synchronizers have asynchronous reset, which no scan flop of the kit has, and a chain that ended on a
# synchronizer's first stage would add a crossing.
set scan_exclude {u_clock_reset.u_core_sync.* u_clock_reset.u_ctrl_sync.*}

# Buffers at the scan ports and in the scan_en tree
set scan_port_buffer BUFx4f_ASAP7_75t_L
set scan_leaf_buffer BUFx4f_ASAP7_75t_L
set scan_branch_buffer BUFx8_ASAP7_75t_L
set scan_root_buffer BUFx12f_ASAP7_75t_L
set scan_leaf_fanout 24

# First global placement, which only orders the chains
set scan_place_density 0.60
