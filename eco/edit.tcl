# ECO 1 edit

source [file dirname [file normalize [info script]]]/../flow/common.tcl
source $flow_dir/timing.tcl
source $flow_dir/settings/cts.tcl
set stage_dir $build_dir/edit
file mkdir $stage_dir

# Read the released layout
read_kit_corners
read_db $::env(ECO_START)
read_built_constraints
read_test_modes
source $kit_rc
set_routing_layers -signal $kit_signal_layers -clock $cts_trunk_layers
set block [ord::get_db_block]

# Time the released layout
time_extracted $stage_dir
report_slacks edit $stage_dir/slacks_start.txt
set clip_flop [$block findInst {u_correction.clipped$_SDFF_PP0_}]
report_checks -path_delay max -to [get_pins {u_correction.clipped$_SDFF_PP0_/D}] -format full_clock_expanded \
  > $stage_dir/clip_path_start.txt

# Find the tag bits of the pair at the clip register's input
# step_tag is kept as one flat vector of six 5-bit steps. The fifth step (bits 20 to 24) holds the tag of the pair
# whose clip flag is at the register's input: bit 20 is accum and bit 23 void. The flops give QN, so the void
# flop's output is already the inverse that the gate needs, and the accum bit comes from the inverter that feeds
# the sixth step.
set accum_flop [$block findInst {u_correction.step_tag[20]$_DFF_P_}]
set void_flop [$block findInst {u_correction.step_tag[23]$_DFF_P_}]
set accum_net NULL
foreach iterm [[[$accum_flop findITerm QN] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && [string match INV* [$master getName]]} {
    set accum_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$accum_net eq "NULL"} {
  error "edit: no inverter on the accum flop's output"
}
set not_void_net [[$void_flop findITerm QN] getNet]

# Find the valid term of the clip register's input
# Behind its buffers, the input is formed by an OA21 as (A1 | A2) & B, where A1 and A2 carry the clip of the
# lanes and B the pair's valid bit, cleared by reset. B has slack to spare and comes through a chain of
# inverters from beside the step_valid register. The gate goes on the net of that chain nearest its head that
# carries B itself and feeds nothing else.
set former [[[$clip_flop findITerm D] getNet] getFirstOutput]
while {[string match BUF* [[[$former getInst] getMaster] getName]]} {
  set former [[[[$former getInst] findITerm A] getNet] getFirstOutput]
}
set former [$former getInst]
if {![string match OA21* [[$former getMaster] getName]]} {
  error "edit: the clip register's input is formed by [[$former getMaster] getName], not an OA21"
}
set valid_load [$former findITerm B]
set candidate $valid_load
set inversions 0
while {1} {
  set loads 0
  foreach iterm [[$valid_load getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    break
  }
  if {$inversions % 2 == 0} {
    set candidate $valid_load
  }
  set source [[$valid_load getNet] getFirstOutput]
  set kind [string range [[[$source getInst] getMaster] getName] 0 2]
  if {$kind ni {INV BUF}} {
    break
  }
  if {$kind eq "INV"} {
    incr inversions
  }
  set valid_load [[$source getInst] findITerm A]
}
set valid_load $candidate
set valid_net [$valid_load getNet]
set gate_load [$valid_load getInst]
set gate_load_pin [$gate_load getName]/[[$valid_load getMTerm] getName]
puts "edit: clip input formed by [$former getName], valid term [$valid_net getName] into $gate_load_pin,\
  accum [$accum_net getName], not void [$not_void_net getName]"
report_checks -path_delay max -through $gate_load_pin -format full_clock_expanded > $stage_dir/valid_path_start.txt

# Take the fillers nearest a point
# The nearest run of fillers in the point's row or the rows beside it that is wide enough for the master is
# removed, and its place is returned. Sites left over are filled again at the end.
proc take_room {master_name x y} {
  set block [ord::get_db_block]
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set best {}
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {abs($row_y - $y) > $row_height} {
      continue
    }
    set fillers {}
    foreach inst [$block getInsts] {
      if {[string match FILLER* [[$inst getMaster] getName]] && [lindex [$inst getLocation] 1] == $row_y} {
        lappend fillers [list [lindex [$inst getLocation] 0] [[$inst getMaster] getWidth] $inst]
      }
    }

    # Try each filler as the left edge, over the fillers that abut it
    set fillers [lsort -integer -index 0 $fillers]
    for {set first 0} {$first < [llength $fillers]} {incr first} {
      set left [lindex $fillers $first 0]
      set end $left
      set covered {}
      for {set next $first} {$next < [llength $fillers] && $end - $left < $width} {incr next} {
        lassign [lindex $fillers $next] next_x next_width inst
        if {$next_x != $end} {
          break
        }
        lappend covered $inst
        set end [expr {$next_x + $next_width}]
      }
      if {$end - $left < $width} {
        continue
      }
      set distance [expr {abs($left - $x) + abs($row_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $left $row_y $covered]
      }
    }
  }
  if {![llength $best]} {
    error "edit: no room for $master_name near ($x, $y)"
  }
  lassign $best distance left row_y covered
  set orient [[lindex $covered 0] getOrient]
  set names [lmap inst $covered {$inst getName}]
  foreach inst $covered {
    odb::dbInst_destroy $inst
  }
  puts "edit: room for $master_name at ([expr {$left / 1000.0}], [expr {$row_y / 1000.0}]) um in place of\
    [join $names {, }]"
  return [list $left $row_y $orient]
}

# Place a new cell
proc place_new {name room} {
  lassign $room x y orient
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation $x $y
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
  return $inst
}

# Find room for the two gates
# The tag gate stands by the tag flops, so that their weak outputs drive short wires, and drives the long net to
# the valid gate, which stands by its load at the head of the valid chain. One gate by either end would leave a
# flop or an inverter driving about 70 um, which breaks the slew limit.
set tag_master AND2x4_ASAP7_75t_L
set valid_master AND2x2_ASAP7_75t_L
lassign [$accum_flop getLocation] accum_x accum_y
lassign [$void_flop getLocation] void_x void_y
set tag_room [take_room $tag_master [expr {($accum_x + $void_x) / 2}] [expr {($accum_y + $void_y) / 2}]]
set valid_room [take_room $valid_master {*}[$gate_load getLocation]]

# Add the gates
global_route -start_incremental
make_instance eco1_clip_tag $tag_master
make_instance eco1_clip_gate $valid_master
make_net eco1_clip_counted
make_net eco1_clip_valid
connect_pin [$accum_net getName] eco1_clip_tag/A
connect_pin [$not_void_net getName] eco1_clip_tag/B
connect_pin eco1_clip_counted eco1_clip_tag/Y
disconnect_pin [$valid_net getName] $gate_load_pin
connect_pin eco1_clip_valid $gate_load_pin
connect_pin eco1_clip_valid eco1_clip_gate/Y
connect_pin [$valid_net getName] eco1_clip_gate/A
connect_pin eco1_clip_counted eco1_clip_gate/B
set gates [list [place_new eco1_clip_tag $tag_room] [place_new eco1_clip_gate $valid_room]]
global_connect

# Legalize the new gates alone
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $gates && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $gates room [list $tag_room $valid_room] {
  lassign [$inst getLocation] placed_x placed_y
  puts "edit: [$inst getName] placed at ([expr {$placed_x / 1000.0}], [expr {$placed_y / 1000.0}]) um,\
    [expr {abs($placed_x - [lindex $room 0]) + abs($placed_y - [lindex $room 1])}] nm from its room"
}
check_placement -verbose
check_supplies

# Route the touched nets globally
set touched [list [$valid_net getName] eco1_clip_valid eco1_clip_counted [$accum_net getName] [$not_void_net getName]]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set out [open $stage_dir/touched.txt w]
puts $out [join $touched \n]
close $out

write_stage edit
