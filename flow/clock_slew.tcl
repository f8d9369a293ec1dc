# Clock slew on the routed wires
#
# The tree is built and repaired on estimated wires, and once routed, with the vias' resistance counted, a few
# of its nets can have pins over the 45 ps clock slew limit at SS. Each round of this stage reads the slew of
# every tree pin, measured before it on the layout's last routed state (flow/clock_slew_pins.py, with the
# sign-off's extraction and timer, since the layout tool's own extraction reads some of these nets 10% low),
# and strengthens every tree net with an input pin over the target: a driver below the tree's largest buffer
# goes one size up, in its own flavour, and a largest one gets a copy beside it that takes the loads on its far
# side, or, where it drives one tree buffer, that buffer moves halfway towards it at the largest size, so that
# the tree keeps its depth. A clock gate that drives such a net goes one size up. The touched nets lose their
# wires and are routed again, the trunk's pieces alone on the trunk layers first. A net driven by a clock port,
# or by a cell that is neither a tree buffer nor a clock gate, and a single load that is no tree buffer, are
# reported and left. The routed repair comes after this stage, so that it repairs
# timing on the final tree.
#
# One session is one round, ECO_CLOCK_ROUND; the stage runs the next measurement and round while the last
# round's outcome asks for one.

source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source_settings cts
source_settings route
source_settings eco
set stage_dir $build_dir/clock_slew
set rounds_dir $stage_dir/rounds
file mkdir $rounds_dir
set round [expr {[info exists ::env(ECO_CLOCK_ROUND)] ? $::env(ECO_CLOCK_ROUND) : 1}]

read_stage_corners [expr {$round == 1 ? "route" : "clock_slew"}]
read_built_constraints
read_test_modes
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $kit_signal_layers -clock $cts_trunk_layers
keep_buffer_tree $cts_scan_enable_port

# Find the tree nets with an input pin over the target
# The pins and their slews come from the table that the round's measurement wrote, on the sign-off's extraction
# and timer. Returns a dict from each net to its worst pin and slew in ps.
proc clock_slew_misses {table target} {
  set in [open $table]
  set lines [split [read $in] "\n"]
  close $in
  set misses [dict create]
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] name slew cell
    if {$cell eq "port" || $slew <= $target} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "clock_slew: $table names $name, which the layout does not have"
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $misses $net] || $slew > [lindex [dict get $misses $net] 1]} {
      dict set misses $net [list $name $slew]
    }
  }
  return $misses
}

# Write the misses, worst first
proc report_clock_misses {misses file} {
  set rows {}
  dict for {net worst} $misses {
    lappend rows [list $net {*}$worst]
  }
  set out [open $file w]
  foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row net pin slew
    puts $out [format "%-48s %-56s %6.1f ps" $net $pin $slew]
  }
  close $out
}

# Leave out a clock port's net
# Its slew is the driver's outside, and the pin buffer at the port is already the kit's lightest load.
proc fixable {misses} {
  dict filter $misses script {net worst} {
    expr {![llength [[[ord::get_db_block] findNet $net] getBTerms]]}
  }
}

# Write a round's outcome: the nets over the target, the nets edited, and whether another round is asked for
proc write_round {file values} {
  set out [open $file w]
  dict for {key value} $values {
    puts $out "$key $value"
  }
  close $out
}

# Strengthen one net
# Returns the nets whose wires were destroyed and the cells that were added or resized, or nothing where the net
# is left as it is.
proc strengthen_net {name} {
  global cts_buffers eco_clock_gate_sizes
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "clock_slew: $name has no driver and is left as it is"
    return {}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $eco_clock_gate_sizes [regsub {_ASAP7_75t_[A-Z]+$} $master ""]] >= 0} {
    return [strengthen_gate $inst $net]
  }
  set sizes [lmap buffer $cts_buffers {regsub {_ASAP7_75t_[A-Z]+$} $buffer ""}]
  set step [lsearch -exact $sizes [regsub {_ASAP7_75t_[A-Z]+$} $master ""]]
  set input [$inst findITerm A]
  set feed [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  if {$step < 0 || $feed eq "NULL"} {
    puts "clock_slew: $name is driven by [$inst getName] ($master), no tree buffer, and is left as it is"
    return {}
  }

  if {$step < [llength $sizes] - 1} {
    # One size up, in the driver's flavour
    regexp {_ASAP7_75t_[A-Z]+$} $master flavour
    set larger [lindex $sizes [expr {$step + 1}]]$flavour
    $inst swapMaster [[ord::get_db] findMaster $larger]
    puts "clock_slew: $name: [$inst getName] from $master to $larger"
    set touched [list $net $feed]
    set cells [list [$inst getName]]
  } else {
    # A copy beside the driver takes the loads on the far side
    # The loads are split in two at the median of the axis along which they spread most, and the half whose
    # middle lies farther from the driver goes to a copy of the driver on the same input net, placed where the
    # driver stands and legalised beside it. Each then drives half the loads over half the span.
    lassign [$driver getAvgXY] -> x0 y0
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] -> x y
        lappend loads [list $x $y $load]
      }
    }
    if {[llength $loads] == 1} {
      # A single load that is a tree buffer moves halfway along its wire
      # The load is taken halfway towards the driver, legalised there and given the tree's largest size in its
      # flavour, since it now drives the longer wire on the other side. The tree keeps its depth: a repeater on
      # the wire would add a buffer level, and its delay, above every sink of the branch.
      lassign [lindex $loads 0] x y load
      set moved [$load getInst]
      set moved_master [[$moved getMaster] getName]
      set moved_step [lsearch -exact $sizes [regsub {_ASAP7_75t_[A-Z]+$} $moved_master ""]]
      set out_term [$moved findITerm Y]
      if {$moved_step < 0 || $out_term eq "NULL" || [$out_term getNet] eq "NULL"} {
        puts "clock_slew: $name drives one load, [$moved getName] ($moved_master), which is no tree buffer, and is\
          left as it is"
        return {}
      }
      set out_net [$out_term getNet]
      regexp {_ASAP7_75t_[A-Z]+$} $moved_master flavour
      set largest [lindex $sizes end]$flavour
      if {$largest ne $moved_master} {
        $moved swapMaster [[ord::get_db] findMaster $largest]
      }
      lassign [$moved getLocation] mx my
      set dx [expr {round(($x0 - $x) / 2.0)}]
      set dy [expr {round(($y0 - $y) / 2.0)}]
      $moved setLocation [expr {$mx + $dx}] [expr {$my + $dy}]
      $moved setPlacementStatus PLACED
      puts [format "clock_slew: %s: its one load %s (%s, now %s) moved %.1f um towards the driver, halfway along\
        its %.1f um" $name [$moved getName] $moved_master $largest \
        [expr {(abs($dx) + abs($dy)) / double([$block getDbUnitsPerMicron])}] \
        [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]]
      set touched [list $net $out_net]
      set cells [list [$moved getName]]
      foreach piece $touched {
        $piece setSigType CLOCK
        if {[$piece getWire] ne "NULL"} {
          odb::dbWire_destroy [$piece getWire]
        }
      }
      return [list $touched $cells]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set middle [expr {[llength $sorted] / 2}]
    set best {}
    foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
      set cx [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 0}]] / double([llength $half])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / double([llength $half])}]
      set reach [expr {abs($cx - $x0) + abs($cy - $y0)}]
      if {![llength $best] || $reach > [lindex $best 0]} {
        set best [list $reach $half]
      }
    }
    lassign $best reach far
    lassign [$inst getLocation] cx cy
    set copy_name [$inst getName]_slew
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    $copy setOrient [$inst getOrient]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${name}_slew]
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $copy_net
    foreach entry $far {
      set load [lindex $entry 2]
      $load disconnect
      $load connect $copy_net
    }
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    puts [format "clock_slew: %s: %d of %d loads, %.1f um away on average, on the copy %s" $name [llength $far] \
      [llength $loads] [expr {$reach / double([$block getDbUnitsPerMicron])}] $copy_name]
    set touched [list $net $feed $copy_net]
    set cells [list $copy_name]
  }
  foreach piece $touched {
    $piece setSigType CLOCK
    if {[$piece getWire] ne "NULL"} {
      odb::dbWire_destroy [$piece getWire]
    }
  }
  return [list $touched $cells]
}

# Take a clock gate one size up
# A copy of a tree buffer on a gated net doubles the gate's load, and the smallest gate then drives two of the
# largest buffers. Every net of the gate loses its wires, since the larger cell moves its pins; only the gated
# clock is marked a clock net.
proc strengthen_gate {inst net} {
  global eco_clock_gate_sizes
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_[A-Z]+$} $master flavour
  set step [lsearch -exact $eco_clock_gate_sizes [regsub {_ASAP7_75t_[A-Z]+$} $master ""]]
  if {$step == [llength $eco_clock_gate_sizes] - 1} {
    puts "clock_slew: [$net getName] is driven by [$inst getName] ($master), the largest gate, and is left as it is"
    return {}
  }
  set larger [lindex $eco_clock_gate_sizes [expr {$step + 1}]]$flavour
  $inst swapMaster [[ord::get_db] findMaster $larger]
  puts "clock_slew: [$net getName]: clock gate [$inst getName] from $master to $larger"
  set touched {}
  foreach iterm [$inst getITerms] {
    set piece [$iterm getNet]
    if {$piece eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$piece getWire] ne "NULL"} {
      odb::dbWire_destroy [$piece getWire]
    }
    lappend touched $piece
  }
  $net setSigType CLOCK
  return [list $touched [list [$inst getName]]]
}

# Legalise the new and resized cells alone
proc legalise_edits {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set in [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  return $count
}

# Free the area around the pins of a trunk piece that keeps a stray wire
# The other nets were routed after the trunk, and their wires can take every track of the trunk layers, and of
# the layers that a via stack crosses, above a pin, so the router reaches the pin on a lower layer however the
# lower layers are blocked. Signal nets with a wire or via within the margin of the piece's pins lose their
# wires, and are routed again after the trunk, in the order of the routing stage. Returns the nets cleared.
proc clear_pin_areas {net margin} {
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend areas [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
      [expr {[$box yMax] + $grow}]]
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set cleared {}
  foreach other [$block getNets] {
    if {[$other getSigType] ne "SIGNAL" || [$other getNonDefaultRule] ne "NULL" || [set wire [$other getWire]] eq "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    set near 0
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$bbox xMax] >= $x0 && [$bbox xMin] <= $x1 && [$bbox yMax] >= $y0 && [$bbox yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set hit 0
    $shapes begin $wire
    while {!$hit && [$shapes next $shape]} {
      set box [$shape getBox]
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      lappend cleared $other
    }
  }
  return $cleared
}

# Route the touched nets
# The trunk's pieces go first, alone on the trunk layers, with every other net's wires in place. A piece that
# still has a wire longer than the reach of a via stack on another layer is routed again with the lower layers
# blocked around that wire, apart from windows around its pins, as the routing stage does for the whole trunk,
# and with the signal nets near its pins taken off. The other touched nets and those follow, with the whole
# trunk held.
proc route_edits {touched round} {
  global cts_trunk_rule rounds_dir stage_dir route_bottom_layer route_top_layer route_end_iteration route_trunk
  dict with route_trunk {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set trunk_touched {}
  foreach net $touched {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $cts_trunk_rule} {
      lappend trunk_touched $net
    }
  }
  if {[llength $trunk_touched]} {
    set hidden [hide_nets $trunk_touched]
    suppress_message DRT 9828
    set trunk_args [list -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers end] \
      -droute_end_iter $route_end_iteration -verbose 1]
    set report $rounds_dir/drc_trunk_$round.rpt
    detailed_route -output_drc $report {*}$trunk_args
    for {set pass 1} {$pass <= $rounds} {incr pass} {
      set strays [stray_wires $trunk_touched $layers $reach]
      puts "clock_slew: [dict size $strays] of [llength $trunk_touched] touched trunk nets with wires off\
        [join $layers /] after pass $pass"
      if {![dict size $strays]} {
        break
      }
      set others {}
      foreach net $trunk_touched {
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
          lassign $box bx0 by0 bx1 by1
          set grow [expr {round($margin * $dbu)}]
          lappend obstructions {*}[obstruct_region $lower [list [expr {$bx0 - $grow}] [expr {$by0 - $grow}] \
            [expr {$bx1 + $grow}] [expr {$by1 + $grow}]] $windows]
        }
        odb::dbWire_destroy [$net getWire]
        set cleared [clear_pin_areas $net $margin]
        puts "clock_slew: [$net getName] keeps a stray wire; [llength $cleared] signal nets near its pins lose their\
          wires and are routed after the trunk"
      }
      detailed_route -output_drc $report {*}$trunk_args
      foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
      }
      release_wires $held
    }
    unsuppress_message DRT 9828
    show_nets $hidden
  }
  set wires [hold_wires [trunk_nets $cts_trunk_rule]]
  set report $rounds_dir/drc_$round.rpt
  detailed_route -output_drc $report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_end_iteration -verbose 1
  release_wires $wires

  # The last pass judges the whole layout, with the trunk held
  # The trunk pass's own report holds markers against the blocks that steer a stray piece, which are taken out
  # after it, so it is kept for reading but not counted.
  set violations [count_markers $report]
  file copy -force $report $stage_dir/drc.rpt
  set strays [stray_wires $trunk_touched $layers $reach]
  puts "clock_slew: round $round routed with $violations router violations; [dict size $strays] of\
    [llength $trunk_touched] touched trunk nets keep wires off [join $layers /]"
  return $violations
}

# The first round starts from the routed stage, whose router and antenna figures stand while nothing changes
if {$round == 1} {
  foreach name {report.txt drc.rpt} {
    file delete $stage_dir/$name
    if {[file exists $build_dir/route/$name]} {
      file copy $build_dir/route/$name $stage_dir/$name
    }
  }
  write_stage clock_slew
}

# Read the round's measurement
set misses [clock_slew_misses $rounds_dir/pins_$round.txt $eco_clock_slew_target]
report_clock_misses $misses $rounds_dir/misses_$round.txt
set misses [fixable $misses]
set before [dict size $misses]
puts "clock_slew: round $round: $before tree nets over $eco_clock_slew_target ps on the routed wires"
if {!$before} {
  write_round $rounds_dir/round_$round.txt [dict create nets_over $before nets_edited 0 again 0]
  puts "clock_slew: the routed tree needs nothing more"
  exit
}
if {$round > $eco_clock_slew_rounds} {
  write_round $rounds_dir/round_$round.txt [dict create nets_over $before nets_edited 0 again 0]
  puts "clock_slew: $before tree nets stay over $eco_clock_slew_target ps after $eco_clock_slew_rounds rounds"
  exit
}

# Strengthen every net over the target
global_route -start_incremental
set touched {}
set cells {}
set edited 0
foreach name [dict keys $misses] {
  set result [strengthen_net $name]
  if {[llength $result]} {
    lassign $result pieces added
    lappend touched {*}$pieces
    lappend cells {*}$added
    incr edited
  }
}
if {!$edited} {
  global_route -end_incremental
  write_round $rounds_dir/round_$round.txt [dict create nets_over $before nets_edited 0 again 0]
  puts "clock_slew: round $round found nothing that it can strengthen"
  exit
}
legalise_edits $cells
global_route -end_incremental
global_connect
check_placement -verbose
check_supplies

# Route the edits and keep the stage's router and antenna figures for the flow check
set violations [route_edits [lsort -unique $touched] $round]
set antennas [check_antennas -report_file $stage_dir/antenna.txt]
set out [open $stage_dir/report.txt w]
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
close $out

# Save; the next round measures the saved layout
write_stage clock_slew
write_round $rounds_dir/round_$round.txt [dict create nets_over $before nets_edited $edited again 1]
puts "clock_slew: round $round: $edited nets strengthened"
