# Routed repair targets

# Timing repair on extracted wires, in ps
# Repair starts below these margins too. The sign-off checks extract the wires on their own, and one layout that
# the flow timed at +0.5 ps of setup read -1.3 ps there.
set eco_setup_margin 8
set eco_hold_margin 5

# Port budgets from the register at the mean clock arrival on the extracted wires, not on the unrouted tree
set eco_port_budgets_routed 1

# Hold ends that repair leaves get a buffer before their pin
set eco_delay_cell BUFx2_ASAP7_75t_L

# Clock slew on the routed wires, in ps, on wires extracted as the sign-off extracts them
# On the sign-off's extraction, with the vias' resistance, routed trees of this flow have tree pins up to
# 50.0 ps at SS against the 45 ps limit. Before the routed repair, a tree net with a pin over the target gets a
# stronger drive, in up to the given rounds. The target keeps 1 ps under the limit.
set eco_clock_slew_target 44
set eco_clock_slew_rounds 4

# Clock gate sizes for a gate that drives a tree net over the target, smallest first
set eco_clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
