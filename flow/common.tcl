# Common flow steps

set flow_dir [file dirname [file normalize [info script]]]

# Read a stage's settings
# A derivative keeps its own values in a folder named by FLOW_SETTINGS, read after the common ones.
proc source_settings {name} {
  global flow_dir
  uplevel #0 [list source $flow_dir/settings/$name.tcl]
  if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    set own [file normalize $::env(FLOW_SETTINGS)]/$name.tcl
    if {[file exists $own]} {
      uplevel #0 [list source $own]
    }
  }
}
source_settings kit

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set stage_start [clock seconds]
set_thread_count $::env(THREADS)

proc read_kit {} {
  global kit_tech_lef kit_cell_lefs kit_macros kit_slow_libs kit_dir
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach macro $kit_macros {
    read_lef $kit_dir/lef/$macro.lef
  }
  foreach lib $kit_slow_libs {
    read_liberty $lib
  }
  foreach macro $kit_macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
}

# Read the stage before
proc read_stage {stage} {
  global build_dir design
  read_kit
  read_db $build_dir/$stage/$design.odb
}

proc write_stage {stage} {
  global build_dir design stage_start
  write_db $build_dir/$stage/$design.odb
  write_def $build_dir/$stage/$design.def
  set minutes [expr {([clock seconds] - $stage_start) / 60.0}]
  puts [format "%s: done in %.1f min" $stage $minutes]
  set out [open $build_dir/$stage/runtime.txt w]
  puts $out [format "%.1f" $minutes]
  close $out
}

# Read the constraints
# A name that matches nothing stops the flow, so every query goes through a guard while the files are read.
proc read_constraints {files} {
  set guarded {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $guarded {
    rename ::$command ::unguarded_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::unguarded_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraints: COMMAND [lindex $args end] matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  foreach command $guarded {
    rename ::$command {}
    rename ::unguarded_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

# Stop on an unconstrained endpoint
proc check_constraints {report} {
  check_setup -verbose > $report
  set in [open $report]
  set text [read $in]
  close $in
  foreach problem {{unconstrained endpoint} unclocked} {
    if {[string match -nocase "*$problem*" $text]} {
      error "constraints: $problem endpoints, see $report"
    }
  }
  puts "constraints: check_setup clean of unconstrained endpoints"
}

# Check the macros
# A macro must be placed and fixed, inside the core, on the manufacturing grid and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$grid > 0 && ($ox % $grid || $oy % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other box_other} $boxes {
      lassign $box_other a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Check the supplies
# Every supply pin of every instance must sit on a net of its own kind.
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "supplies: [llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
  }
  puts "supplies: every supply pin connected"
}

# Find a port's buffer tree
# Returns the buffers and inverters that the port reaches through buffers and inverters alone, and their nets.
proc buffer_tree {port} {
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
  list $cells [lmap net $nets {$net getName}]
}

# Keep a port's buffer tree
# Returns the count of its buffers and inverters.
proc keep_buffer_tree {port} {
  lassign [buffer_tree $port] cells nets
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  llength $cells
}

# Repair and keep the scan_en tree
# Every mode holds scan_en constant, and the parasitics of a net under case analysis are neither estimated nor
# extracted, so repair would see the tree without wires. The tree is released, repaired with the port free and
# its wires estimated, then kept again.
proc repair_buffer_tree {port estimate slew_margin} {
  lassign [buffer_tree $port] cells nets
  unset_dont_touch [get_cells $cells]
  unset_dont_touch [get_nets $nets]
  unset_case_analysis [get_ports $port]
  estimate_parasitics $estimate
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports $port]
  estimate_parasitics $estimate
  keep_buffer_tree $port
}

# Buffer the bare ports
# A signal port must meet a buffer: an input drives buffers alone, an output is driven by one. Clock ports are
# left alone. Returns the new buffers.
proc buffer_bare_ports {master} {
  set block [ord::get_db_block]
  set added {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set safe [string map {[ _ ] _} $name]
    insert_buffer -buffer_cell $master -net $name -buffer_name ${safe}_port_buffer -net_name ${safe}_port_net
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      lappend added [[$iterm getInst] getName]
    }
  }
  return $added
}

# Find the trunk
# The clock tree stage gives every trunk net its own routing rule, so the rule names them.
proc trunk_nets {rule} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set ndr [$net getNonDefaultRule]
    if {$ndr ne "NULL" && [$ndr getName] eq $rule} {
      lappend nets $net
    }
  }
  return $nets
}

# Hide nets from the detailed router
# The router leaves special nets alone. Returns the nets that it hid, so that they can be shown again.
proc hide_nets {keep} {
  set hidden {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $keep} {
      continue
    }
    $net setSpecial
    lappend hidden $net
  }
  return $hidden
}

proc show_nets {nets} {
  foreach net $nets {
    $net clearSpecial
  }
}

# Hold routed nets while the others route
# The router rips up and moves any wire of a net that it routes, a clock trunk included, so each held net becomes
# special, with a copy of its wires as special wires, which the router keeps as they are. Its own wire is taken
# off meanwhile, since the router counts each via of both copies as a cut short. Returns the wires taken off.
proc hold_wires {nets} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set wires {}
  foreach net $nets {
    set swire [odb::dbSWire_create $net ROUTED]
    set wire [$net getWire]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[set via [$shape getTechVia]] eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
    lappend wires $net $wire
    $net setSpecial
  }
  return $wires
}

# Give held nets their own wires back
proc release_wires {wires} {
  foreach {net wire} $wires {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# Find the wires of nets that leave their layers
# Returns each net with the boxes of its wires on other layers that are longer than the reach of a via stack.
proc stray_wires {nets layers reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set strays [dict create]
  foreach net $nets {
    if {[set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] in $layers} {
        continue
      }
      set box [$shape getBox]
      if {max([$box dx], [$box dy]) > $reach * $dbu} {
        dict lappend strays $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $strays
}

# Block layers in a region, apart from windows
# The region is cut into horizontal strips at the windows' edges, and each strip is blocked outside the windows
# that cross it. Returns the obstructions.
proc obstruct_region {layers region windows} {
  set block [ord::get_db_block]
  lassign $region rx0 ry0 rx1 ry1
  set edges [list $ry0 $ry1]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$y1 > $ry0 && $y0 < $ry1} {
      lappend edges [expr {max($y0, $ry0)}] [expr {min($y1, $ry1)}]
    }
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set covered {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 < $y1 && $wy1 > $y0} {
        lappend covered [list $wx0 $wx1]
      }
    }
    set x $rx0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span a b
      if {$a > $x} {
        lappend boxes [list $x $y0 [expr {min($a, $rx1)}] $y1]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < $rx1} {
      lappend boxes [list $x $y0 $rx1 $y1]
    }
  }
  set obstructions {}
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  return $obstructions
}

# Route the trunk alone, then the rest around it
# Routed among the signals, some trunk nets left M5 and M6 for M7 in the macro channels, where signal wires held
# the tracks. Alone, between M5 and M6, the trunk keeps to its global routes, but for short wires on M2 to M4
# that join pins of neighbouring buffers in the crowded channels. Each net with such a wire is routed again, up
# to a few rounds, with the lower layers around that wire blocked outside windows over its pins.
proc route_trunk_first {rule drc_file settings args} {
  dict with settings {}
  set trunk [trunk_nets $rule]
  set hidden [hide_nets $trunk]
  puts "route: [llength $trunk] trunk nets routed alone, [llength $hidden] nets hidden"
  suppress_message DRT 9828
  set trunk_args [dict replace $args -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers end]]
  detailed_route -output_drc $drc_file.trunk {*}$trunk_args
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    set strays [stray_wires $trunk $layers $reach]
    puts "route: [dict size $strays] trunk nets with wires off [join $layers /] after round $round"
    if {![dict size $strays]} {
      break
    }
    set others {}
    foreach net $trunk {
      if {![dict exists $strays $net]} {
        lappend others $net
      }
    }
    set held [hold_wires $others]
    set obstructions {}
    dict for {net boxes} $strays {
      set windows {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set grow [expr {round($window * $dbu)}]
        lappend windows [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set grow [expr {round($margin * $dbu)}]
        set region [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
        lappend obstructions {*}[obstruct_region $lower $region $windows]
      }
      odb::dbWire_destroy [$net getWire]
    }
    puts "route: [dict size $strays] trunk nets routed again beside [llength $obstructions] blocks"
    detailed_route -output_drc $drc_file.trunk {*}$trunk_args
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    release_wires $held
  }
  unsuppress_message DRT 9828
  show_nets $hidden
  set wires [hold_wires $trunk]
  detailed_route -output_drc $drc_file {*}$args
  release_wires $wires
}
