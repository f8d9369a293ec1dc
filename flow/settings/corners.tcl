# Timing corners after placement

# Corners by role
# The fast views are the slow ones with the kit's FF corner in place of SS. The macros have a typical view only,
# which both corners read.
set corner_names {slow fast}
set corner_libs [dict create \
  slow $kit_slow_libs \
  fast [lmap lib $kit_slow_libs {string map {_SS_ _FF_} $lib}]]

# Clock wires
# Clock nets are estimated on M5, the trunk layer, in place of the platform's average over all layers.
set corner_clock_wire_layer M5

# Test modes timed beside func, by the file in constraints/ that holds each
set corner_test_modes {shift shift.sdc capture capture.sdc}
