# Read-back of the hand-off views

source [file dirname [file normalize [info script]]]/common.tcl
# The routed repair's settings may add cell views
source_settings eco
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set corner $::env(CHECK_CORNER)
set name $::env(HANDOFF_NAME)

# Check the routed database against the handed-over DEF
# The database holds its own technology, so it is read alone and the session ends here.
if {$::env(CHECK_KIND) eq "database"} {
  read_db $handoff_dir/$name.odb
  set block [ord::get_db_block]
  if {[$block getName] ne $name} {
    error "handoff-check: the database holds [$block getName], not $name"
  }
  set units [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  set die [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set def [open $handoff_dir/$name.def]
  set def_design ""
  set def_components -1
  while {[gets $def line] >= 0} {
    regexp {^DESIGN (\S+) ;} $line -> def_design
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
    if {[regexp {^COMPONENTS (\d+) ;} $line -> def_components]} {
      break
    }
  }
  close $def
  if {$def_design ne $name} {
    error "handoff-check: $name.def names the design '$def_design'"
  }
  if {$def_units != $units || $die ne [list $x0 $y0 $x1 $y1]} {
    error "handoff-check: the database's die $die at $units units differs from the DEF's"
  }
  set instances [llength [$block getInsts]]
  if {$instances != $def_components} {
    error "handoff-check: the database holds $instances instances, the DEF $def_components components"
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "handoff-check: the database holds no routed net"
  }
  puts "handoff-check: database $name, die $die, $instances instances as in the DEF, $routed routed nets"
  puts "handoff-check: done"
  exit 0
}

# Read the kit's technology
read_lef $kit_tech_lef

if {$::env(CHECK_KIND) eq "flat"} {
  set mode $::env(CHECK_MODE)

  # Read the cells and the final netlist with its wires
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach macro $kit_macros {
    read_lef $kit_dir/lef/$macro.lef
  }
  foreach lib $kit_slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
  foreach macro $kit_macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
  read_verilog $handoff_dir/$name.v
  link_design $name
  read_spef $handoff_dir/${name}_$corner.spef

  # Read the written constraints
  read_sdc $handoff_dir/${name}_${mode}_$corner.sdc
} else {
  # Read the abstract and check its outline against the routed DEF
  # The kit's cells are read as well, for the port driver that the budgets name.
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  read_lef $handoff_dir/$name.lef
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "handoff-check: $name.lef holds no block named $name"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
  set def [open $handoff_dir/$name.def]
  while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      break
    }
  }
  close $def
  set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
  if {$size ne $die} {
    error "handoff-check: the abstract is $size um, the die $die um"
  }
  puts "handoff-check: abstract $size um, as the die"

  # Compare the abstract's signal pins with the netlist's ports
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  read_verilog $check_dir/wrapper_$corner.v
  foreach lib $kit_slow_libs {
    if {[string match *INVBUF_RVT* $lib]} {
      read_liberty [string map [list _SS_ _${corner}_] $lib]
    }
  }
  read_liberty $handoff_dir/${name}_$corner.lib
  link_design ${name}_wrapper
  set ports [lmap port [get_ports *] {get_full_name $port}]
  if {[lsort $pins] ne [lsort $ports]} {
    error "handoff-check: the abstract's pins differ from the netlist's ports"
  }
  puts "handoff-check: [llength $pins] signal pins in the abstract, as in the netlist"

  # Read the wrapper's budgets and the grade, as a top would
  read_sdc $check_dir/wrapper_$corner.sdc
  source $handoff_dir/${name}_grade.tcl
}

# Report the timing set-up and the worst slacks
check_setup -verbose
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "handoff-check: done"
