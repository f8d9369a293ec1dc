# Port budgets on the routed wires

# Count the port budgets from the extracted tree
# Each port budget counts from the register whose clock arrives nearest the mean, and the constraints pick that
# register when they are read, before any wire is loaded. On the routed wires it can arrive 10 to 30 ps from the
# mean, where sign-off, which picks it on its own extraction, finds a register at the mean, so the port files are
# read again once the wires are loaded.
proc read_port_budgets {} {
  global corner_test_modes
  set_mode func
  read_constraints [lmap file {ports_stream.sdc ports_axil.sdc ports_control.sdc} {file join $::constraints_dir $file}]
  foreach {mode file} $corner_test_modes {
    set_mode $mode
    read_constraints $::constraints_dir/ports_test.sdc
  }
  set_mode func
}
