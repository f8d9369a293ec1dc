# Reset, sync and scan ports

set core_outside [at_mean_arrival core_clk]

# Release rst_n within half a core cycle
# The chip releases rst_n from one register at its clock root and spreads it over the die to every slice, much
# as it spreads sync_in (390 ps). Half the period leaves the other half for the short path from the pin to the
# two synchronizers beside it and for their recovery time.
set_input_delay {*}$core_outside -max 357 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# The port enables
# rst_n reaches only the two synchronizers. Their second stages, set asynchronously, close the port enables the
# moment rst_n falls, and every path from them is an ordinary single-cycle path of their own clock.

# Sync from timing distribution
set_input_delay {*}$core_outside -max 390 [get_ports sync_in]
set_input_delay {*}$core_outside -min 0 [get_ports sync_in]

# Scan ports
# The chains carry nothing while scan_en is low, but every port needs a budget in every mode. The scan ports get
# half the period here, and the tester budgets in the test modes.
set_input_delay {*}$core_outside -max 357 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 357 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
