# Clock path to the latest sink, stage by stage

source [file dirname [info script]]/read_layout.tcl
set out_dir $::env(CHECK_OUT)
set clock_name $::env(CHECK_CLOCK)

# Read the mode's constraints without the end-of-life derate
set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $kit_dir/setRC.tcl
  if {[info exists ::env(CHECK_CLOCK_LAYER)]} {
    set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
  }
  estimate_parasitics -placement
}
unset_timing_derate

# Find the latest sink of the clock
set latest ""
set latest_arrival -1e30
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne [list $clock_name]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) < 1e20 && $arrival > $latest_arrival} {
    set latest $pin
    set latest_arrival $arrival
  }
}
if {$latest eq ""} {
  error "clock_stages: $clock_name reaches no register"
}
puts [format "clock_stages: latest %s sink %s at %.1f ps" $clock_name [get_full_name $latest] $latest_arrival]

# Count a net's sinks and buffer loads
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
proc net_loads {net} {
  global sinks
  set sink_count 0
  set buffer_count 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[dict exists $sinks [get_full_name $load]]} {
      incr sink_count
    } else {
      incr buffer_count
    }
  }
  list $sink_count $buffer_count
}

# Measure the distance between two pins' cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc pin_point {pin} {
  global block dbu
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Walk back from the sink to the clock port
set rows {}
set load $latest
while {1} {
  set net [get_nets -of_objects $load]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  lassign [net_loads $net] sink_count buffer_count
  set load_arrival [get_property $load arrival_max_rise]
  lassign [pin_point $load] load_x load_y
  if {$driver eq ""} {
    lassign [pin_point $port] x y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    lappend rows [list [get_full_name $port] port port 0.0 0.0 $load_arrival [get_full_name $net] $sink_count \
      $buffer_count $distance]
    break
  }
  set cell [get_cells -of_objects $driver]
  # Follow the input that carries the clock, since a clock gate's first input is its enable
  set input ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      set input $pin
      break
    }
  }
  if {$input eq ""} {
    error "clock_stages: [get_full_name $driver] has no clocked input"
  }
  lassign [pin_point $driver] x y
  set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
  lappend rows [list [get_full_name $driver] [get_name [get_lib_cells -of_objects $cell]] \
    [get_full_name $input] [get_property $input arrival_max_rise] [get_property $driver arrival_max_rise] \
    $load_arrival [get_full_name $net] $sink_count $buffer_count $distance]
  set load $input
}

# Write the stages from the port to the sink
set out [open $out_dir/stages.tsv w]
puts $out "driver\tcell\tinput\tinput_ps\toutput_ps\tload_ps\tnet\tsinks\tbuffers\tdistance_um"
foreach row [lreverse $rows] {
  lassign $row driver cell input input_ps output_ps load_ps net sink_count buffer_count distance
  puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%d\t%d\t%.1f" $driver $cell $input $input_ps $output_ps \
    $load_ps $net $sink_count $buffer_count $distance]
}
puts $out [format "sink\t%s\t%.2f" [get_full_name $latest] $latest_arrival]
close $out
puts "clock_stages: [llength $rows] stages written"
