# Metal revision bits

source [file dirname [file normalize [info script]]]/../flow/common.tcl
source $flow_dir/settings/route.tcl
set stage_dir $build_dir/revision
file mkdir $stage_dir

# Read the released layout
read_kit
read_db $::env(METAL_START)
set block [ord::get_db_block]
set revision $::env(METAL_REVISION)
set_routing_layers -signal $kit_signal_layers

# Find the tie pairs
# A bit reads 1 when its net sits on the pair's TIEHI and 0 on its TIELO.
set pairs [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_metal_revision\.g_bit\[(\d+)\]\.u_(low|high)$} $name -> bit side]} {
    dict set pairs $bit $side $inst
  }
}
if {[dict size $pairs] != 8} {
  error "revision: [dict size $pairs] revision bits found, not 8"
}

proc bit_net {inst} {
  set iterm [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
  list $iterm [$iterm getNet]
}

# Move each bit that changes to the other cell of its pair
# The unread net of that cell takes the freed pin, so the netlist keeps every net.
global_route -start_incremental
set moved {}
set value 0
dict for {bit pair} $pairs {
  set want [expr {($revision >> $bit) & 1}]
  lassign [bit_net [dict get $pair low]] low_pin low_net
  lassign [bit_net [dict get $pair high]] high_pin high_net
  set reads [expr {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1 ? 0 : 1}]
  set value [expr {$value | ($reads << $bit)}]
  if {$reads == $want} {
    continue
  }
  lassign [expr {$want ? [list $low_pin $high_pin $high_net] : [list $high_pin $low_pin $low_net]}] \
    from to spare_net
  set net [$from getNet]

  # Release the kept cells and net while they are edited
  foreach inst [dict values $pair] {
    $inst setDoNotTouch 0
  }
  $net setDoNotTouch 0
  # Swap the bit's net with the unread net of the other cell
  if {$spare_net ne "NULL"} {
    $spare_net setDoNotTouch 0
    $to disconnect
  }
  $from disconnect
  $to connect $net
  if {$spare_net ne "NULL"} {
    $from connect $spare_net
    $spare_net setDoNotTouch 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach inst [dict values $pair] {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
  lappend moved $net
  puts "revision: bit $bit moved from [[$from getInst] getName] to [[$to getInst] getName] on [$net getName]"
}
global_route -end_incremental
puts [format "revision: the ties read 0x%02X, asked for 0x%02X" $value $revision]
if {![llength $moved]} {
  error "revision: no bit changes"
}

# Route the moved nets alone
# Every other signal net is held as special wiring, so the router sees it as an obstruction and leaves it as
# it is.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $moved} {
    continue
  }
  lappend held $net
}
puts "revision: [llength $held] nets held"
set wires [hold_wires $held]
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
release_wires $wires
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set in [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}
set open 0
foreach net $moved {
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
set out [open $stage_dir/report.txt w]
puts $out "revision [format 0x%02X $revision]"
puts $out "nets_moved [llength $moved]"
puts $out "router_violations $violations"
puts $out "unrouted $open"
close $out
puts "revision: [llength $moved] nets routed, $violations router violations, $open left without wires"
if {$violations || $open} {
  error "revision: the moved nets did not route clean"
}

write_stage revision
