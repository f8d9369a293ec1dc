# Routing targets

# Global routing capacity
# A quarter of every signal layer is kept back for the detailed router's vias and pin access.
set route_layer_adjustment 0.25

# Timing repair on the global routes, in ps
set route_setup_margin 0
set route_hold_margin 10

# The scan_en tree is repaired on the global routes 10% under the slew limit
set route_scan_enable_margin 10

# Antennas
set route_antenna_margin 10

# Detailed routing
set route_bottom_layer M2
set route_top_layer M7
set route_end_iteration 64
