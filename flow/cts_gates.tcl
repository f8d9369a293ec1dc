# Macro clock gates at the early taps

source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source_settings cts
set stage_dir $build_dir/cts

read_stage_corners cts
set block [ord::get_db_block]
set db [ord::get_db]

# Put each macro's clock gate at its tap
# The tree step takes the macros off the clock and hangs each on a branch through a buffer of its own beside its
# clock pin, which leaves the macro's gate with its output open. The gate goes one level up the tree, on the net
# that feeds the branch's driver, and drives the macro buffer. A gate costs about what the branch driver took, so
# the macro keeps its clock arrival, on which its read paths depend. A branch fed from the port or from a cell
# kept from repair takes the gate on the branch itself.
set gate_master [$db findMaster $cts_macro_gate]
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set gate [$block findInst [regsub {u_macro$} $name u_gate.u_icg]]
  if {$gate eq "NULL"} {
    error "cts: $name has no clock gate"
  }
  set macro_net [[$inst findITerm $cts_macro_clock_pin] getNet]
  set buffer [[$macro_net getFirstOutput] getInst]
  if {[$buffer getName] ne "[string map {. _ / _ $ _ [ _ ] _} $name]_clock_buffer"} {
    error "cts: $name is clocked by [$buffer getName], not by its own buffer"
  }
  set branch [[$buffer findITerm A] getNet]
  set tap $branch
  set driver [[$branch getFirstOutput] getInst]
  if {[string match clkbuf_* [$driver getName]] && ![$driver isDoNotTouch]} {
    set tap [[$driver findITerm A] getNet]
  }

  set gated [[$gate findITerm GCLK] getNet]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $tap
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $gated
  $gated setSigType CLOCK
  $gate swapMaster $gate_master
  lassign [$buffer getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr gates
  puts "cts: [$gate getName] on [$tap getName] drives [$buffer getName]"
}
puts "cts: $gates macro clock gates at their taps"

# Size the taps that took gates again
# A tap that now reaches farther than the long-branch length, or whose pins span twice that, gets the strong
# buffer, as the tree stage gives any branch of that length. A derivative asks for it.
if {[info exists cts_long_branch] && [info exists cts_gate_taps_resized]} {
  lassign $cts_long_branch longest strong
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set tap [[$inst findITerm CLK] getNet]
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    lassign [$driver getAvgXY] -> x y
    set reach 0
    set xs [list $x]
    set ys [list $y]
    foreach load [$tap getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] -> load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
        lappend xs $load_x
        lappend ys $load_y
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]}]
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {($reach > $longest * $dbu || $span > 2 * $longest * $dbu) && $master ne $strong} {
      $buffer swapMaster [$db findMaster $strong]
      puts [format "cts: %s from %s to %s for a %.1f um tap" [$buffer getName] $master $strong \
        [expr {double($reach) / $dbu}]]
    }
  }
}

# Rule the gate outputs as trunk
# A gate output reaches no register or macro pin, so it is trunk like the rest of the tree above the leaves.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set buffer [[[[$inst findITerm $cts_macro_clock_pin] getNet] getFirstOutput] getInst]
  assign_ndr -ndr $cts_trunk_rule -net [[[$buffer findITerm A] getNet] getName]
}

global_connect
detailed_placement

# Repair timing with the gates in place
read_built_constraints
read_test_modes
source $kit_rc
set_wire_rc -clock -layer $corner_clock_wire_layer
set_dont_use $kit_dont_use
set_routing_layers -signal $kit_signal_layers -clock $cts_trunk_layers
estimate_parasitics -placement

# Take the ctrl_clk source to a faster flavour
# ctrl_clk leaves the divider through its flop, an inverter, the clock buffer and the clock mux, about 140 ps of
# its insertion at SS in the base flavour. The same cells of a faster flavour have the same footprints.
if {[info exists cts_source_flavour]} {
  set mux [$block findInst $cts_clock_mux]
  set buffer [[[[$mux findITerm A1] getNet] getFirstOutput] getInst]
  set joint [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  set source [list $mux $buffer $joint]
  foreach name [clock_generators] {
    lappend source [$block findInst $name]
  }
  foreach inst $source {
    set from [[$inst getMaster] getName]
    set to [regsub {_ASAP7_75t_[A-Z]+$} $from _ASAP7_75t_$cts_source_flavour]
    if {$to ne $from} {
      $inst swapMaster [$db findMaster $to]
      puts "cts: [$inst getName] from $from to $to"
    }
  }
  estimate_parasitics -placement
}

# Share the wide root nets behind register clock gates
# Below a gate the builder roots the registers' leaves on one buffer. Where the leaves spread wider than the set
# span, a second buffer beside the first, on the gate's output, takes the farther half of them, so that each
# drives half the wire.
if {[info exists cts_gate_root_span]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal] || ![string match clkbuf_0_* [[$iterm getInst] getName]]} {
        continue
      }
      set root [$iterm getInst]
      set net [[$root findITerm Y] getNet]
      set loads {}
      set xs {}
      set ys {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [$load getAvgXY] -> x y
          lappend loads [list $x $y $load]
          lappend xs $x
          lappend ys $y
        }
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {[llength $loads] < 4 || $span <= $cts_gate_root_span} {
        continue
      }
      lassign [$root getLocation] root_x root_y
      set by_reach [lsort -integer -index 0 [lmap entry $loads {
        list [expr {abs([lindex $entry 0] - $root_x) + abs([lindex $entry 1] - $root_y)}] [lindex $entry 2]
      }]]
      set far [lrange $by_reach [expr {[llength $by_reach] / 2}] end]
      set second [odb::dbInst_create $block [$root getMaster] [$root getName]_half]
      $second setLocation $root_x $root_y
      $second setPlacementStatus PLACED
      set half_net [odb::dbNet_create $block [$net getName]_half]
      $half_net setSigType CLOCK
      [$second findITerm A] connect $gated
      [$second findITerm Y] connect $half_net
      foreach entry $far {
        set load [lindex $entry 1]
        $load disconnect
        $load connect $half_net
      }
      $inst swapMaster [$db findMaster $cts_gate_root_split_gate]
      puts [format "cts: %s spans %.1f um, %d of its %d loads on %s, %s now %s" [$net getName] $span \
        [llength $far] [llength $loads] [$second getName] [$inst getName] $cts_gate_root_split_gate]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Delay the core_clk tree as a whole
# A drop-in keeps the mean core_clk arrival that the chip's tree was balanced to. A buffer in front of the
# tree's root moves every core_clk sink by the same time and leaves the divider on the pin driver as it is.
if {[info exists cts_root_delay]} {
  set root [$block findInst clkbuf_0_$cts_clock_port]
  lassign [$root getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cts_root_delay -load_pins [list [$root getName]/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${cts_clock_port}_delay -net_name ${cts_clock_port}_delay_net
  set delay_net [[$root findITerm A] getNet]
  $delay_net setSigType CLOCK
  assign_ndr -ndr $cts_trunk_rule -net [$delay_net getName]
  puts "cts: [[[$delay_net getFirstOutput] getInst] getName] ($cts_root_delay) in front of [$root getName]"
  detailed_placement
  estimate_parasitics -placement
}

# Split long branches of the slower tree
# The first routed layout of the revision read 60 ps of slew at SS on one 74 um ctrl_clk branch with a single
# load, driven by the largest buffer, where Release 2.0's like branch of 75 um read 44 ps; the placement estimate
# gave both about 36 ps. A branch of that tree with one load beyond the set length gets a repeater halfway.
# ctrl_clk has about 25 ps of its 450 ps insertion to spare, and core_clk, whose arrival the top balances to, has
# none, so only the slower tree is split.
if {[info exists cts_split_branch]} {
  lassign $cts_split_branch split_clock split_length split_cell
  set dbu [$block getDbUnitsPerMicron]
  set splits 0
  foreach clock_net [sta::find_all_clk_nets] {
    set net [$block findNet [get_full_name $clock_net]]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![string match clkbuf_* [$driver_inst getName]] || [string match clkbuf_0_* [$driver_inst getName]]} {
      continue
    }
    set driver_pin [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
    set clocks [lmap clock [get_property $driver_pin clocks] {get_property $clock name}]
    if {$clocks ne [list $split_clock]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    lassign [$driver getAvgXY] -> x0 y0
    lassign [[lindex $loads 0] getAvgXY] -> x1 y1
    set reach [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$reach <= $split_length} {
      continue
    }
    set name [$net getName]
    insert_buffer -net $name -buffer_cell $split_cell \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name ${name}_split -net_name ${name}_split
    # The tool may number the names it was given, so the pieces are found from the load.
    set load [lindex $loads 0]
    set repeater [[[$load getNet] getFirstOutput] getInst]
    foreach piece [list [$load getNet] [[$repeater findITerm A] getNet]] {
      $piece setSigType CLOCK
      assign_ndr -ndr $cts_trunk_rule -net [$piece getName]
    }
    incr splits
    puts [format "cts: %s split halfway by %s, %.1f um to its one load" $name [$repeater getName] $reach]
  }
  puts "cts: $splits $split_clock branches split"
  detailed_placement
  estimate_parasitics -placement
}
report_slacks cts $stage_dir/slacks_gated.txt
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# Rule the taps left above the gates as trunk
# The tree step ruled the nets that reached no register or macro pin, before the gates went in. A tap that now
# feeds only branch drivers and a macro's gate reaches none either, and without the rule the router may take it
# off M5 and M6.
if {[info exists cts_gate_taps_trunk] && $cts_gate_taps_trunk} {
  lassign [clock_tree_pins] sinks tree
  set sink_nets [lsort -unique [lmap pin $sinks {get_full_name [get_nets -of_objects $pin]}]]
  set ruled 0
  foreach net [sta::find_all_clk_nets] {
    set name [get_full_name $net]
    set db_net [$block findNet $name]
    if {$name in $sink_nets || [llength [get_ports -quiet -of_objects $net]] || $db_net eq "NULL"} {
      continue
    }
    if {[$db_net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr $cts_trunk_rule -net $name
      puts "cts: $name ruled as trunk"
      incr ruled
    }
  }
  puts "cts: $ruled more trunk nets under $cts_trunk_rule"
}

# Report timing and trees
report_slacks cts $stage_dir/slacks.txt
set clocks [report_clock_tree $stage_dir/clocks.txt]
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
foreach corner {slow fast} {
  foreach {clock limit} $cts_insertion_limits {
    if {[dict exists $clocks $corner $clock]} {
      lassign [dict get $clocks $corner $clock] insertion skew
      puts [format "cts: %s at %s insertion %.1f ps, skew %.1f ps" $clock $corner $insertion $skew]
    }
  }
}
puts [format "cts: clock slew %.1f ps" [dict get $clocks slew]]

write_stage cts
