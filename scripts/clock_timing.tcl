# Clock arrivals, clock slews and unaged hold

source [file dirname [info script]]/read_layout.tcl
set out_dir $::env(CHECK_OUT)

# Read the mode's constraints
# The grade script sees GRADE_AGED = 0 in the environment and leaves the end-of-life derate out.
set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Load the parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
}

# Report unaged hold
set hold_slack [sta::worst_slack -min]
set hold_misses [sta::endpoint_violation_count min]
set out [open $out_dir/hold.txt w]
puts $out [format "worst_hold_ps %.2f" $hold_slack]
puts $out "hold_misses $hold_misses"
close $out
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/hold_paths.txt
puts [format "clock_timing: worst unaged hold %.1f ps, %d endpoints missed" $hold_slack $hold_misses]

# Take the derates off for nominal arrivals
unset_timing_derate

# Trace the clock network
# The trace starts at every clock source and passes through buffers, inverters, gates and the mux to the
# register and macro clock pins. A generated clock also takes in the pins that feed its source cell.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set network [dict create]
set nets [dict create]
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port ne ""} {
      dict set network [get_full_name $port] [list port [get_name $clock]]
      lappend front [get_nets [get_full_name $port]]
      continue
    }
    dict set network [get_full_name $source] pin
    lappend front [get_nets -of_objects $source]

    # Walk back through buffers and inverters to the divider register
    set feed [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"]
    while {[llength $feed]} {
      set feed [lassign $feed input]
      dict set network [get_full_name $input] pin
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
        dict set network [get_full_name $driver] pin
        set cell [get_cells -of_objects $driver]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          lappend feed {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
      }
    }
  }
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    set net_name [get_full_name $net]
    if {[dict exists $nets $net_name]} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set sink_loads 0
    foreach load $loads {
      set load_name [get_full_name $load]
      dict set network $load_name pin
      if {[dict exists $sinks $load_name]} {
        incr sink_loads
        continue
      }
      set cell [get_cells -of_objects $load]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict set network [get_full_name $output] pin
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend next $output_net
        }
      }
    }
    dict set nets $net_name [list [llength $loads] $sink_loads]
  }
  set front $next
}

# Write the clock pins
set out [open $out_dir/clock_pins.tsv w]
puts $out "pin\tclocks\tsink\tarrival_ps\tslew_ps\tcell"
dict for {name kind} $network {
  if {[lindex $kind 0] eq "port"} {
    set object [get_ports $name]
    set cell port
    set clocks [lindex $kind 1]
  } else {
    set object [get_pins $name]
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $object]]]
    set clocks [join [lmap clock [get_property $object clocks] {get_name $clock}] ,]
  }
  set slew [expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}]
  set arrival 0.0
  if {$cell ne "port"} {
    set arrival [get_property $object arrival_max_rise]
  }
  if {$arrival eq "" || abs($arrival) > 1e20} {
    set arrival nan
  }
  puts $out [format "%s\t%s\t%d\t%s\t%.6f\t%s" $name $clocks [dict exists $sinks $name] $arrival $slew $cell]
}
close $out
puts "clock_timing: [dict size $network] clock pins written"

# Write the load behind each clock port's slew
# Capacitances come from the timer in farads and are written in fF, one row for each load pin of the port's net.
set scene [sta::cmd_scene]
set out [open $out_dir/clock_ports.tsv w]
puts $out "port\tport_load_ff\twire_ff\ttotal_ff\tslew_rise_ps\tslew_fall_ps\tload_pin\tload_cell\tload_pin_ff\tload_slew_ps"
set ports 0
dict for {name kind} $network {
  if {[lindex $kind 0] ne "port"} {
    continue
  }
  set port [get_ports $name]
  set net [get_nets $name]
  set port_load [expr {1e15 * [sta::port_ext_pin_cap $port max]}]
  set wire [expr {1e15 * [$net wire_capacitance $scene max]}]
  set total [expr {1e15 * [$net capacitance $scene max]}]
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set lib_port [$load liberty_port]
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $load]]]
    set load_slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    puts $out [format "%s\t%.6f\t%.6f\t%.6f\t%s\t%s\t%s\t%s\t%.6f\t%.6f" $name $port_load $wire $total $rise $fall \
      [get_full_name $load] $cell [expr {1e15 * [$lib_port capacitance $scene max]}] $load_slew]
  }
  incr ports
}
close $out
puts "clock_timing: $ports clock ports written"

# Write the clock nets with the number of register and macro clock pins that they drive
set out [open $out_dir/clock_nets.tsv w]
puts $out "net\tloads\tsink_loads"
dict for {name counts} $nets {
  puts $out "$name\t[join $counts \t]"
}
close $out
puts "clock_timing: [dict size $nets] clock nets written"
