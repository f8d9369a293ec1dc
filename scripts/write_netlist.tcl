# Netlist of a layout

source [file dirname [info script]]/read_layout.tcl

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
puts "netlist: wrote $::env(CHECK_NETLIST)"
