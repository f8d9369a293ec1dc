# Routed repair targets

# Timing repair on extracted wires, in ps
# Repair starts below these margins too. The sign-off checks extract the wires on their own, and one layout that
# the flow timed at +0.5 ps of setup read -1.3 ps there.
set eco_setup_margin 8
set eco_hold_margin 5

# Hold ends that repair leaves get a buffer before their pin
set eco_delay_cell BUFx2_ASAP7_75t_L
