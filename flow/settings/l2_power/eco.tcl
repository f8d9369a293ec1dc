# Routed repair targets of drop and power recovery

# The scan_en tree is repaired again on its extracted wires, 20% under the slew limit
# The revision's routed layouts read up to 94 ps at SS on a few of its pins against 75 ps, with the tree repaired
# on the global routes 10% or 25% under the limit.
set eco_scan_enable_margin 20
