# Routed repair targets

# Timing repair on extracted wires, in ps
set eco_setup_margin 0
set eco_hold_margin 5

# Hold ends that repair leaves get a buffer before their pin
set eco_delay_cell BUFx2_ASAP7_75t_L
