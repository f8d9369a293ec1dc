# Global routing for floorplan trials

source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source_settings cts
source_settings route
set stage_dir $build_dir/global_route

read_stage_corners cts
read_built_constraints
source $kit_rc
set_wire_rc -clock -layer $corner_clock_wire_layer
set_dont_use $kit_dont_use
set_routing_layers -signal $kit_signal_layers -clock $cts_trunk_layers

# Find a unit's macro nets
# Every signal net on a pin of the unit's macros, the clock left out.
proc macro_nets {unit} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $unit.* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  lsort -unique $nets
}

# Sum the global-route wire of a list of nets
proc route_length {nets file} {
  report_wire_length -net [get_nets $nets] -global_route -file $file
  set total 0.0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "grt:"} {
      set total [expr {$total + [lindex $line 2]}]
    }
  }
  close $in
  return $total
}

# Sum the overflow in a congestion report
# Returns the count of gcell edges over their adjusted capacity and the tracks by which they are over.
proc overflow {file} {
  set edges 0
  set tracks 0
  if {[file exists $file]} {
    set in [open $file]
    foreach {-> count} [regexp -all -inline {congestion:(\d+)} [read $in]] {
      incr edges
      incr tracks $count
    }
    close $in
  }
  list $edges $tracks
}

# Report the accumulate loop
# The loop runs from the plane macros through the capture of the old word, from there through the adder into
# the write registers of each macro, and from those into the macros. Each leg's worst setup slack is reported,
# in the constraints' unit (ps).
proc report_loop {stage file} {
  set macros [get_cells u_stokes.u_ram_*]
  set capture [get_cells u_stokes.old_word*]
  set write [get_cells u_stokes.ram_wdata*]
  set out [open $file w]
  set worst 1e9
  foreach {leg from to} [list read $macros $capture add $capture $write write $write $macros] {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set line [format "loop %s slack_ps %.1f to %s" $leg $slack [get_full_name [get_property $path endpoint]]]
    puts $out $line
    puts "$stage: $line"
  }
  puts $out [format "loop worst_ps %.1f" $worst]
  close $out
}

# Route globally
# A trial layout may overflow, so the route is kept and the overflow read from the congestion reports, which
# the router writes only when there is some.
file delete -force $stage_dir/congestion.rpt $stage_dir/congestion_repaired.rpt
set_global_routing_layer_adjustment $kit_signal_layers $route_layer_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_slacks global_route $stage_dir/slacks_global.txt
report_loop global_route $stage_dir/loop_global.txt

# Measure the overflow and the macro buses
set out [open $stage_dir/report.txt w]
lassign [overflow $stage_dir/congestion.rpt] edges tracks
puts $out "overflow_edges $edges"
puts $out "overflow_tracks $tracks"
puts "global_route: overflow of $tracks tracks on $edges gcell edges"
foreach {bus units} {corner_turn {u_corner_turn_x u_corner_turn_y} coefficients u_correction planes u_stokes} {
  set nets {}
  foreach unit $units {
    set nets [concat $nets [macro_nets $unit]]
  }
  set length [route_length $nets $stage_dir/wire_$bus.csv]
  set line [format "%s nets %d wire_um %.0f" $bus [llength $nets] $length]
  puts $out $line
  puts "global_route: $line"
}
close $out
report_wire_length -summary -global_route > $stage_dir/wire_summary.txt

# Repair timing on the global routes as the route stage does
global_route -start_incremental
set kept [repair_buffer_tree $cts_scan_enable_port -global_routing $route_scan_enable_margin]
puts "global_route: scan_en tree of $kept buffers kept"
read_test_modes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_slacks global_route $stage_dir/slacks_repaired.txt
report_loop global_route $stage_dir/loop_repaired.txt
lassign [overflow $stage_dir/congestion_repaired.rpt] edges tracks
puts "global_route: overflow of $tracks tracks on $edges gcell edges after repair"
set out [open $stage_dir/report.txt a]
puts $out "overflow_edges_repaired $edges"
puts $out "overflow_tracks_repaired $tracks"
close $out
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.txt

write_stage global_route
