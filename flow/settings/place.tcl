# Placement targets

set place_density 0.60

# Timing repair at placement
# Clocks are ideal here. The setup margin stands in for the skew and wire that the tree and routing add.
set place_setup_margin 0.0
set place_max_utilization 0.75

# Activity for the drop estimate, until the workload's activity exists
set place_input_activity 0.2
