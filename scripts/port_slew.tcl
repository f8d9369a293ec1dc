# Clock port slew against the driver outside

set kit_dir $::env(PLATFORM_DIR)
set corner $::env(PORT_CORNER)
set design $::env(HANDOFF_NAME)
set handoff_dir $::env(HANDOFF_DIR)
set port $::env(PORT_NAME)

# Read the cells at this corner, the hand-off netlist and the constraints of func
foreach lib [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_*.lib*]] {
  if {![regexp {SRAM|FAKE|_250407} $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
  read_liberty $kit_dir/lib/NLDM/$macro.lib
}
read_verilog $handoff_dir/$design.v
link_design $design
read_sdc $handoff_dir/${design}_func_$corner.sdc

# Report the port's slew for one set of parasitics and each driver and outside load
proc port_slew {} {
  sta::find_timing 1
  set object [get_ports $::port]
  return [expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}]
}

# Read one set of parasitics
# Reading a second set into the same session left figures of the first, so each set has a session of its own.
set spef $::env(PORT_SPEF)
read_spef $spef
sta::with_output_to_variable report [list report_net -digits 6 $port]
if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} {
  error "port_slew: no wire capacitance for $port in [file tail $spef]"
}

# Report the slew for each driver
# The outside load stays the 5 fF of the constraints: a load set again here did not reach the slew reliably.
foreach driver [split $::env(PORT_DRIVERS)] {
  set_driving_cell -lib_cell $driver -pin Y [get_ports $port]
  puts [format "%s\t%s\t%s\t%.6f" [file tail $spef] $driver $wire [port_slew]]
}
puts "port_slew: done"
