# Read-back of the hand-off views in the timer

source [file dirname [file normalize [info script]]]/../flow/settings/kit.tcl

# Read a derivative's own kit settings after the common ones
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  set own_kit [file normalize $::env(FLOW_SETTINGS)]/kit.tcl
  if {[file exists $own_kit]} {
    source $own_kit
  }
}

# Read the cell views that the routed repair adds
# A derivative's routed repair settings may take cells to views that its kit settings do not read.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  set own_eco [file normalize $::env(FLOW_SETTINGS)]/eco.tcl
  if {[file exists $own_eco]} {
    source $own_eco
  }
}
set design $::env(HANDOFF_NAME)
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set corner $::env(CHECK_CORNER)
set kind $::env(CHECK_KIND)

# Write the worst setup and hold slack of each interface port
# An input counts the paths from it and an output the paths to it. NA stands for a port without a path.
proc write_port_slacks {file} {
  set out [open $file w]
  puts $out "port\tdirection\tsetup_ps\thold_ps"
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    if {![regexp {^(s_axis|m_axis|s_axil)_|^sync_in$} $port]} {
      continue
    }
    set direction [get_property [get_ports $port] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set ends [find_timing_paths $side [get_ports $port] -path_delay $delay]
      lappend slacks [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "NA"}]
    }
    puts $out [join [concat $port $direction $slacks] \t]
  }
  close $out
  puts "handoff-check: wrote [file tail $file]"
}

# Read the cells at this corner
foreach lib $kit_slow_libs {
  if {$kind eq "flat" || [string match *INVBUF_RVT* $lib]} {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
}

if {$kind eq "flat"} {
  set mode $::env(CHECK_MODE)
  set sdc_file $handoff_dir/${design}_${mode}_$corner.sdc

  # Read the final netlist, its wires and the written constraints
  foreach macro $kit_macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/${design}_$corner.spef
  read_sdc $sdc_file
  check_setup -verbose
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2

  # Write the reference pins' clock arrivals and the port slacks of the mission mode
  if {$mode eq "func"} {
    set file [open $sdc_file]
    set text [read $file]
    close $file
    set out [open $check_dir/reference_$corner.tsv w]
    puts $out "pin\tlate_ps\tearly_ps"
    foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
      if {[info exists seen($pin)]} {
        continue
      }
      set seen($pin) 1
      set late [get_property [get_pins $pin] arrival_max_rise]
      set early [get_property [get_pins $pin] arrival_min_rise]
      puts $out [format "%s\t%.3f\t%.3f" $pin $late $early]
    }
    close $out
    write_port_slacks $check_dir/flat_ports_$corner.tsv
  }
} else {
  # Read the abstract's timing view in its wrapper
  read_liberty $handoff_dir/${design}_$corner.lib
  read_verilog $check_dir/wrapper_$corner.v
  link_design ${design}_wrapper
  read_sdc $check_dir/wrapper_$corner.sdc

  # Apply the grade as a top would
  # Its derates reach the view's clock-to-output arcs, which the view holds without them. The view's setup and
  # hold checks already hold them, and a cell delay derate leaves checks alone.
  source $handoff_dir/${design}_grade.tcl
  check_setup -verbose
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  write_port_slacks $check_dir/wrapper_ports_$corner.tsv
}
puts "handoff-check: done"
