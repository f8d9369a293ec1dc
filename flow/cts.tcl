# Clock tree

source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source_settings cts
set stage_dir $build_dir/cts

read_stage_corners place
read_constraints $::env(SDC_FILES)
source $kit_rc
set_wire_rc -clock -layer $corner_clock_wire_layer
set_dont_use $kit_dont_use
set_routing_layers -signal $kit_signal_layers -clock $cts_trunk_layers
set block [ord::get_db_block]

# Repair the scan_en tree
estimate_parasitics -placement
puts "cts: scan_en tree of [repair_buffer_tree $cts_scan_enable_port -placement $cts_scan_enable_margin] buffers kept"

# Split scan links off the divider
# The divider drives ctrl_clk and the next flop of its chain from one pin, and repair never pads a clock net, so
# the chain gets a buffer of its own there.
foreach generator [clock_generators] {
  foreach out [get_pins -of_objects [get_cells $generator] -filter "direction==output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] eq "SI"} {
        insert_buffer -buffer_cell $cts_scan_link_buffer -load_pins [get_full_name $pin] \
          -buffer_name scan_link_buffer -net_name scan_link_net
        puts "cts: scan link from $generator to [get_full_name $pin] buffered"
      }
    }
  }
}

# Take the divider off the clock
# The builder would otherwise delay the whole core tree to meet the ctrl flops, which hang below the divider.
set generator_pins {}
foreach name [clock_generators] {
  set iterm [[$block findInst $name] findITerm $cts_sink_clock_pin]
  lappend generator_pins $name $iterm
  $iterm disconnect
}

# Take the macros off the clock
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $cts_macro_clock_pin]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# Build the trees
# A derivative's settings may bound the wire between two tree cells.
set cts_options {}
if {[info exists cts_buffer_distance]} {
  lappend cts_options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -max_slew $cts_max_slew -sink_clustering_size $cts_leaf_fanout -apply_ndr none {*}$cts_options
report_cts -out_file $stage_dir/cts.txt

# Take out the tree buffers in front of the clock mux
# The builder roots a tree on each one-sink net between the divider's buffer and the mux, and its BUFx24 there
# only adds about 24 ps to ctrl_clk's insertion.
set mux [$block findInst $cts_clock_mux]
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} {
    continue
  }
  set loads 0
  foreach load [$net getITerms] {
    incr loads [$load isInputSignal]
  }
  set driver [$net getFirstOutput]
  if {$loads != 1 || $driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]]} {
    continue
  }
  set feed [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $feed
  puts "cts: [$buffer getName] taken out in front of [$mux getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Hang a pin on a tap of the tree through a buffer of its own
proc hang_pin {iterm tap master location} {
  set block [ord::get_db_block]
  set name [string map {. _ / _ $ _ [ _ ] _} [[$iterm getInst] getName]]_clock
  lassign $location x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}

# Buffer the clock pin
# Both buffers stand in the first row over the pin, and are kept from repair, which would size the first one up
# and load the port beyond its slew limit.
set pin_box [[lindex [[$block findBTerm $cts_clock_port] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach {master name} [list $cts_pin_driver clock_pin_driver $cts_pin_buffer clock_pin_buffer] {
  insert_buffer -buffer_cell $master -net $cts_clock_port -location [list $pin_x $pin_y] \
    -buffer_name $name -net_name ${name}_net
}
foreach iterm [[[$block findBTerm $cts_clock_port] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set pin_buffer [$iterm getInst]
  }
}
foreach iterm [[[$pin_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set driver [$iterm getInst]
  }
}
set_dont_touch [get_cells [list [$pin_buffer getName] [$driver getName]]]

# Fix the pin buffer in the first row, centred on the pin
# A row further up adds 0.05 fF of wire to the port, which already stands within 0.3 fF of its slew limit.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set first_row {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$first_row eq "" || $row_y < [lindex [$first_row getOrigin] 1]} {
    set first_row $row
  }
}
lassign [$first_row getOrigin] row_x row_y
set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$pin_buffer getMaster] getWidth] / 2}]

# Put the buffer's input under the pin where a derivative asks, so that the port's wire needs no jog
if {[info exists cts_pin_buffer_under_pin]} {
  set input_box [[lindex [[[$pin_buffer findITerm A] getMTerm] getMPins] 0] getBBox]
  set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$input_box xMin] + [$input_box xMax]) / 2}]
}
$pin_buffer setOrient [$first_row getOrient]
$pin_buffer setLocation [expr {$row_x + round(double($centre - $row_x) / $site_width) * $site_width}] $row_y
$pin_buffer setPlacementStatus FIRM
[[$pin_buffer findITerm Y] getNet] setSigType CLOCK

# Keep the pin buffer's row clear on both sides
# A derivative may ask for it. With the tree's root abutting the pin buffer, the port's route took a jog on M2,
# and the port's slew went from 44.93 to 45.15 ps against its 45 ps limit.
if {[info exists cts_pin_buffer_clearance]} {
  set clearance [expr {round($cts_pin_buffer_clearance * $dbu)}]
  lassign [$pin_buffer getLocation] buffer_x buffer_y
  set buffer_top [expr {$buffer_y + [[$pin_buffer getMaster] getHeight]}]
  set buffer_east [expr {$buffer_x + [[$pin_buffer getMaster] getWidth]}]
  odb::dbBlockage_create $block [expr {$buffer_x - $clearance}] $buffer_y $buffer_x $buffer_top
  odb::dbBlockage_create $block $buffer_east $buffer_y [expr {$buffer_east + $clearance}] $buffer_top
}
set feed_net [[$driver findITerm Y] getNet]
$feed_net setSigType CLOCK

# Hang the divider on the pin driver
# The ctrl tree hangs below the divider, so the divider is clocked straight from the pin driver's net, or through
# repeaters and a buffer beside it where placement left it far from the pin.
foreach iterm [$feed_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] -> tap_x tap_y
  }
}
foreach {name iterm} $generator_pins {
  lassign [$iterm getAvgXY] -> x y
  set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
  set hops [expr {max(0, int(ceil($distance / $cts_repeater_distance)) - 1)}]
  if {$hops == 0} {
    $iterm connect $feed_net
    puts [format "cts: %s on %s, %.1f um away" $name [$feed_net getName] $distance]
    continue
  }
  set net $feed_net
  for {set hop 0} {$hop < $hops} {incr hop} {
    set master [[ord::get_db] findMaster $cts_divider_buffer]
    set repeater [odb::dbInst_create $block $master ${name}_repeater_$hop]
    set along [expr {($hop + 1.0) / ($hops + 1)}]
    $repeater setLocation [expr {round($tap_x + ($x - $tap_x) * $along)}] \
      [expr {round($tap_y + ($y - $tap_y) * $along)}]
    $repeater setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_repeater_${hop}_net]
    $out setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    set net $out
  }
  hang_pin $iterm $net $cts_divider_buffer [list $x $y]
  puts [format "cts: %s hung on %s through %d repeaters over %.1f um" $name [$feed_net getName] $hops $distance]
}

# Hang each macro on the branch above its nearest leaf
# A leaf is a tree buffer that drives a sink, and its input net is a branch, which carries buffers alone.
proc is_tree_buffer {inst} {
  string match -nocase {BUF*} [[$inst getMaster] getName]
}
proc leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![is_tree_buffer $inst]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        set has_sink 0
        foreach load [$out getITerms] {
          if {[$load isInputSignal] && ![is_tree_buffer [$load getInst]]} {
            set has_sink 1
          }
        }
        if {$has_sink} {
          lappend leaves $inst
        }
        lappend next $out
      }
    }
    set queue $next
  }
  return $leaves
}

# Spread the macros over the branches
# Each branch takes at most a few macro buffers, because every one adds 1.2 fF to a net that the builder sized
# without it, and four on one branch raised its slew to 47 ps at SS.
set leaves [leaf_buffers $feed_net]
set hung [dict create]
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set nearest {}
  set best 1e18
  foreach leaf $leaves {
    set branch [[$leaf findITerm A] getNet]
    if {[dict exists $hung [$branch getName]] && [dict get $hung [$branch getName]] >= $cts_macros_per_branch} {
      continue
    }
    lassign [[$leaf findITerm A] getAvgXY] -> x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set branch [[$nearest findITerm A] getNet]
  dict incr hung [$branch getName]
  hang_pin $iterm $branch $cts_macro_buffer [list $pin_x $pin_y]
  puts [format "cts: %s on %s, %.1f um from its leaf" [[$iterm getInst] getName] [$branch getName] \
    [expr {double($best) / $dbu}]]
}

# Drive the branches that took macro buffers harder
# A macro buffer adds 1.2 fF and its wire to a branch that the builder sized without it, and one such branch
# reached 46 ps of slew once routed. Its driver becomes the largest tree buffer, whose input loads the net above
# no more than the other large ones.
set driver_master [[ord::get_db] findMaster $cts_macro_branch_driver]
foreach name [dict keys $hung] {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  set master [$driver getMaster]
  if {[is_tree_buffer $driver] && [$master getName] ne $cts_macro_branch_driver} {
    $driver swapMaster $driver_master
    puts "cts: [$driver getName] from [$master getName] to $cts_macro_branch_driver for its macro buffers"
  }
}

# Drive long branches harder
# A derivative's settings may name a length of branch, from its driver to its farthest load, beyond which the
# driver becomes a given large buffer.
if {[info exists cts_long_branch]} {
  lassign $cts_long_branch longest strong
  set strong_master [[ord::get_db] findMaster $strong]
  foreach clock_net [sta::find_all_clk_nets] {
    set net [$block findNet [get_full_name $clock_net]]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    set inst [$driver getInst]
    lassign [$driver getAvgXY] -> x y
    set reach 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] -> load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
      }
    }
    set master [$inst getMaster]
    if {$reach > $longest * $dbu && [$master getName] ne $strong} {
      $inst swapMaster $strong_master
      puts [format "cts: %s from %s to %s for a %.1f um branch" [$inst getName] [$master getName] $strong \
        [expr {double($reach) / $dbu}]]
    }
  }
}

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the trees before repair
report_clock_tree $stage_dir/clocks_built.txt

# Repair timing behind the tree
read_built_constraints
read_test_modes
estimate_parasitics -placement
report_slacks cts $stage_dir/slacks_built.txt
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# Rule the trunk
# A clock net that reaches no register or macro pin gets the wide, spaced rule. The port's own net keeps the
# default width, because the M5 pin is narrower than the rule.
create_ndr -name $cts_trunk_rule -width $cts_trunk_width -spacing $cts_trunk_spacing
lassign [clock_tree_pins] sinks tree
set sink_nets [lsort -unique [lmap pin $sinks {get_full_name [get_nets -of_objects $pin]}]]
set trunk 0
foreach net [sta::find_all_clk_nets] {
  set name [get_full_name $net]
  if {$name ni $sink_nets && ![llength [get_ports -quiet -of_objects $net]]} {
    assign_ndr -ndr $cts_trunk_rule -net $name
    incr trunk
  }
}
puts "cts: $trunk trunk nets on $cts_trunk_layers under $cts_trunk_rule"

# Report timing and trees
report_slacks cts $stage_dir/slacks.txt
set clocks [report_clock_tree $stage_dir/clocks.txt]
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
set faults {}
foreach corner {slow fast} {
  foreach {clock limit} $cts_insertion_limits {
    if {![dict exists $clocks $corner $clock]} {
      continue
    }
    lassign [dict get $clocks $corner $clock] insertion skew
    if {$insertion > $limit} {
      lappend faults [format "%s insertion %.1f ps at %s over %d" $clock $insertion $corner $limit]
    }
    if {$skew > $cts_skew_limit} {
      lappend faults [format "%s skew %.1f ps at %s over %d" $clock $skew $corner $cts_skew_limit]
    }
  }
}
if {[dict get $clocks slew] > $cts_slew_limit} {
  lappend faults [format "clock slew %.1f ps over %d" [dict get $clocks slew] $cts_slew_limit]
}
foreach fault $faults {
  puts "cts: MISS $fault"
}

write_stage cts
