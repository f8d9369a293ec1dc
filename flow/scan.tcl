# Scan insertion

source [file dirname [info script]]/common.tcl
source_settings scan
set stage_dir $build_dir/scan

read_stage power
set block [ord::get_db_block]
set db [ord::get_db]

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

proc new_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Swap the flip-flops
# A scan flop replaces each plain one under the same name, so that register names still match the RTL.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> kind suffix] || ![dict exists $scan_flop_map $kind]} {
    continue
  }
  if {[excluded [$inst getName]]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $kind]$suffix] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan: $swapped flops swapped, $kept kept off the chains"

# Hold every scan enable on the port until the tree is built
set enable_net [port_net $scan_enable_port]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $enable_net
    lappend flops $inst
  }
}
global_connect

# Place once to learn where the flops are
global_placement -density $scan_place_density

# Order the chains by location
# The flops are cut into equal vertical slices, one per chain. Each chain runs north along the west half of its
# slice and back south along the east half, so that both of its ends lie near the south edge.
set located {}
foreach flop $flops {
  set box [$flop getBBox]
  lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
}
set located [lsort -integer -index 0 $located]
set total [llength $located]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set slice [lrange $located $start [expr {$start + $count - 1}]]
  set half [expr {$count / 2}]
  set north [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $slice $half end]]
  lappend chains [concat $north $south]
  incr start $count
}

# Stitch the chains
# Each chain starts at a buffer on scan_in[i] and ends at a buffer on scan_out[i], in place of the tie cell
# that held the output low.
set report [open $stage_dir/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set out_net [port_net "$scan_out_port\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  lassign [lindex $members 0] x y
  set in_buffer [new_buffer $scan_port_buffer scan_in_buffer_$chain $x $y]
  set in_net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm A] connect [port_net "$scan_in_port\[$chain\]"]
  [$in_buffer findITerm Y] connect $in_net
  set previous $in_net
  foreach member $members {
    set flop [lindex $member 2]
    if {[excluded [$flop getName]]} {
      error "scan: [$flop getName] must stay off the chains"
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[$flop getId]]
      [$flop findITerm QN] connect $previous
    }
    puts $report "$chain [$flop getName]"
  }
  lassign [lindex $members end] x y
  set out_buffer [new_buffer $scan_port_buffer scan_out_buffer_$chain $x $y]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
}
close $report
puts "scan: $total flops on $scan_chains chains of [expr {$total / $scan_chains}] or more"

# Build the scan_en tree
# Leaves serve consecutive flops of one chain, each chain has a branch buffer over its leaves, and the root at
# the port drives the branches and the leaves of the other loads (clock gates and port logic).
proc hang_leaves {iterms parent_net prefix} {
  global scan_leaf_fanout scan_leaf_buffer
  set block [ord::get_db_block]
  set leaves 0
  for {set first 0} {$first < [llength $iterms]} {incr first $scan_leaf_fanout} {
    set group [lrange $iterms $first [expr {$first + $scan_leaf_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name ${prefix}_$leaves
    set leaf [new_buffer $scan_leaf_buffer $name [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [odb::dbNet_create $block ${name}_net]
    [$leaf findITerm A] connect $parent_net
    [$leaf findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr leaves
  }
  return $leaves
}

set other_loads {}
foreach iterm [$enable_net getITerms] {
  if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend other_loads $iterm
  }
}
set port_location [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
set root [new_buffer $scan_root_buffer scan_en_root [$port_location xMin] [expr {[$port_location yMax] + 2000}]]
set root_net [odb::dbNet_create $block scan_en_root_net]
[$root findITerm Y] connect $root_net
set leaf_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set middle [lindex $members [expr {[llength $members] / 2}]]
  set branch [new_buffer $scan_branch_buffer scan_en_branch_$chain [lindex $middle 0] [lindex $middle 1]]
  set branch_net [odb::dbNet_create $block scan_en_branch_${chain}_net]
  [$branch findITerm A] connect $root_net
  [$branch findITerm Y] connect $branch_net
  set pins [lmap member $members {[lindex $member 2] findITerm SE}]
  incr leaf_count [hang_leaves $pins $branch_net scan_en_leaf_${chain}]
}
set other_loads [lsort -command {apply {{a b} {
  expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
}}} $other_loads]
incr leaf_count [hang_leaves $other_loads $root_net scan_en_leaf_other]
[$root findITerm A] connect $enable_net
puts "scan: scan_en tree of 1 root, $scan_chains branches and $leaf_count leaves"

# Buffer test_mode at its port
set test_net [port_net $scan_test_port]
set port_box [[lindex [[$block findBTerm $scan_test_port] getBPins] 0] getBBox]
set test_buffer [new_buffer $scan_port_buffer test_mode_buffer [$port_box xMin] [expr {[$port_box yMax] + 2000}]]
set test_loads [$test_net getITerms]
set buffered [odb::dbNet_create $block test_mode_buffered]
foreach iterm $test_loads {
  $iterm disconnect
  $iterm connect $buffered
}
[$test_buffer findITerm A] connect $test_net
[$test_buffer findITerm Y] connect $buffered

global_connect
check_supplies
write_stage scan
