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

# Trunk routing
# The trunk is routed first, alone, on M5 and M6. A net that still has a wire longer than the reach of a via
# stack on another layer is routed again with M2 to M4 blocked within 1.5 um of that wire, apart from windows of
# 0.25 um around its pins. The reach is the specification's 1 um.
set route_trunk {
  layers {M5 M6}
  lower {M2 M3 M4}
  reach 1.0
  window 0.25
  margin 1.5
  rounds 3
}
set route_end_iteration 64
