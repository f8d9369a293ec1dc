# Corners and clock measures after placement

source_settings corners

# Read the kit at both corners
proc read_kit_corners {} {
  global kit_tech_lef kit_cell_lefs kit_macros kit_dir corner_names corner_libs
  define_corners {*}$corner_names
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach macro $kit_macros {
    read_lef $kit_dir/lef/$macro.lef
  }
  foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $kit_macros {
      read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
    }
  }
}

# Read a stage's layout at both corners
proc read_stage_corners {stage} {
  global build_dir design
  read_kit_corners
  read_db $build_dir/$stage/$design.odb
}

# Read the constraints behind a built tree
# Port budgets then count from the mean clock arrival at the registers. The mission constraints form the mode
# func, which takes over the default mode and its corners.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  set ::timing_modes func
  set_mode func
  read_constraints $::env(SDC_FILES)
  set_propagated_clock [all_clocks]
}

# Add the test modes
# Each test mode gets a scene at each corner, so that hold repair also covers the scan links that run from the
# ctrl flops into the core domain while both are clocked from core_clk.
proc read_test_modes {} {
  global corner_names corner_libs corner_test_modes kit_macros kit_dir
  foreach {mode file} $corner_test_modes {
    set_mode $mode
    read_constraints $::constraints_dir/$file
    set_propagated_clock [all_clocks]
    foreach corner $corner_names {
      set libs [dict get $corner_libs $corner]
      foreach macro $kit_macros {
        lappend libs $kit_dir/lib/NLDM/$macro.lib
      }
      define_scene ${corner}_$mode -mode $mode -liberty $libs
    }
    lappend ::timing_modes $mode
  }
  set_mode func
}

# Write check_setup for every mode
proc report_modes_setup {stage_dir} {
  global corner_test_modes
  foreach mode [concat func [dict keys $corner_test_modes]] {
    set_mode $mode
    check_setup -verbose > $stage_dir/check_setup_$mode.txt
  }
  set_mode func
}

# Find the clock generators
# A generator is a register that drives the cell on which a generated clock is defined (the divider), also
# through inverters and buffers.
proc clock_generators {} {
  set generators {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        continue
      }
      set cell [get_cells -of_objects $source]
      while {[llength $cell]} {
        set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
          lappend generators [get_full_name $cell]
          break
        }
        if {[llength $inputs] != 1} {
          break
        }
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $inputs] -filter "direction==output"]
        set cell [get_cells -quiet -of_objects $driver]
      }
    }
  }
  lsort -unique $generators
}

# Find the clock tree
# Returns the sinks and the other pins of every clock net that the timer knows. A sink is the clock pin of a
# flip-flop or macro. Clock gates and the divider, whose outputs clock other registers, count as tree cells.
proc clock_tree_pins {} {
  set generators [clock_generators]
  set sinks {}
  set tree {}
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      set sink [get_property $pin is_register_clock]
      if {[string match ICG* [get_property $cell ref_name]] || [get_full_name $cell] in $generators} {
        set sink 0
      }
      if {$sink} {
        lappend sinks $pin
      } else {
        lappend tree $pin
      }
    }
  }
  list [lsort -unique $sinks] [lsort -unique $tree]
}

# Measure the trees without derates
# Insertion and skew are the latest and the spread of the rising arrivals at the sinks of each clock, without the
# grade's derates or uncertainty. With both corners loaded, the late arrivals are the slow corner's and the early
# ones the fast corner's. The arrivals are the extremes over every mode, so the derates come off in each. The test
# modes clock the ctrl flops from core_clk as well, so a sink that a generated clock reaches counts under that
# clock. Slew is the worst at any pin of the tree. The grade's derates are read again at the end.
proc report_clock_tree {file} {
  set modes [expr {[info exists ::timing_modes] ? $::timing_modes : {}}]
  foreach mode $modes {
    set_mode $mode
    unset_timing_derate
  }
  if {[llength $modes]} {
    set_mode func
  } else {
    unset_timing_derate
  }
  lassign [clock_tree_pins] sinks tree
  set out [open $file w]
  set result {}
  foreach {corner min_max} {slow max fast min} {
    set arrivals {}
    foreach pin $sinks {
      set clocks [get_property $pin clocks]
      set clock [lindex $clocks 0]
      foreach candidate $clocks {
        if {[get_property $candidate is_generated]} {
          set clock $candidate
        }
      }
      dict lappend arrivals [get_full_name $clock] [expr {1e12 * [sta::Pin_arrival $pin rise $min_max]}]
    }
    foreach clock [lsort [dict keys $arrivals]] {
      set values [lsort -real [dict get $arrivals $clock]]
      set early [lindex $values 0]
      set late [lindex $values end]
      set line [format "%s %s sinks %d insertion %.1f skew %.1f" $corner $clock [llength $values] $late \
        [expr {$late - $early}]]
      puts $out $line
      puts "clocks: $line"
      dict set result $corner $clock [list $late [expr {$late - $early}]]
    }
  }
  set worst 0.0
  set worst_pin {}
  foreach pin [concat $sinks $tree] {
    foreach edge {rise fall} {
      set slew [expr {1e12 * [sta::Pin_slew $pin $edge max]}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set line [format "slow slew worst %.1f at %s over %d pins" $worst $worst_pin [llength [concat $sinks $tree]]]
  puts $out $line
  puts "clocks: $line"
  close $out
  foreach mode $modes {
    set_mode $mode
    source $::constraints_dir/grade.tcl
  }
  if {[llength $modes]} {
    set_mode func
  } else {
    source $::constraints_dir/grade.tcl
  }
  dict set result slew $worst
  return $result
}

# Report setup and hold by scene
# A scene is a corner in a mode: slow and fast in func, slow_shift and so on in the test modes.
proc report_slacks {stage file} {
  set out [open $file w]
  foreach name [lmap scene [get_scenes] {get_name $scene}] {
    set scene [sta::find_scene $name]
    set line [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f" $name \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $out $line
    puts "$stage: $line"
  }
  close $out
}

# Time the routed layout on its extracted wires
# The extraction reaches the timer only through a SPEF file, read here for every corner. Without it the timer
# keeps the wires it had before, the placement or global-route estimates or none.
proc time_extracted {stage_dir} {
  global kit_dir design
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $stage_dir/$design.spef
  read_spef $stage_dir/$design.spef
}
