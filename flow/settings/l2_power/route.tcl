# Routing targets of drop and power recovery

# The scan_en tree is repaired on the global routes 25% under the slew limit
# The revision's first routed layouts read up to 80.5 ps at SS on five scan enable pins against 75 ps, where the
# global routes had been repaired 10% under the limit, so the routed wire adds more than that margin.
set route_scan_enable_margin 25
