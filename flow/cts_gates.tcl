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
