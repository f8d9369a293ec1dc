# Corners and clock measures after placement

source $flow_dir/settings/corners.tcl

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
# Port budgets then count from the mean clock arrival at the registers.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILES)
  set_propagated_clock [all_clocks]
}

# Repair and keep the scan_en tree
# In mission mode scan_en is held by case analysis, so repair sees its buffers as free to take out and
# leaves its slew alone. The tree is repaired with the port free, then kept as it is.
proc repair_buffer_tree {port} {
  unset_case_analysis [get_ports $port]
  repair_design
  set_case_analysis 0 [get_ports $port]
  keep_buffer_tree $port
}

# Keep a port's buffer tree
# Returns the count of buffers and inverters that the port reaches through buffers and inverters alone.
proc keep_buffer_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set cells {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets [lmap net $nets {$net getName}]]
  llength $cells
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
# ones the fast corner's. Slew is the worst at any pin of the tree. The grade's derates are read again at the end.
proc report_clock_tree {file} {
  unset_timing_derate
  lassign [clock_tree_pins] sinks tree
  set out [open $file w]
  set result {}
  foreach {corner min_max} {slow max fast min} {
    set arrivals {}
    foreach pin $sinks {
      set clock [get_full_name [lindex [get_property $pin clocks] 0]]
      dict lappend arrivals $clock [expr {1e12 * [sta::Pin_arrival $pin rise $min_max]}]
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
  source $::constraints_dir/grade.tcl
  dict set result slew $worst
  return $result
}

# Report setup and hold by corner
proc report_slacks {stage file} {
  global corner_names
  set out [open $file w]
  foreach corner $corner_names {
    set scene [sta::find_scene $corner]
    set line [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $out $line
    puts "$stage: $line"
  }
  close $out
}
