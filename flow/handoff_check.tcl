# Read-back of the hand-off views

source [file dirname [file normalize [info script]]]/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set corner $::env(CHECK_CORNER)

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
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/${design}_$corner.spef

  # Read the written constraints
  read_sdc $handoff_dir/${design}_${mode}_$corner.sdc
} else {
  # Read the abstract and check its outline against the routed DEF
  # The kit's cells are read as well, for the port driver that the budgets name.
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  read_lef $handoff_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "handoff-check: $design.lef holds no block named $design"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
  set def [open $handoff_dir/$design.def]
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
  read_liberty $handoff_dir/${design}_$corner.lib
  link_design ${design}_wrapper
  set ports [lmap port [get_ports *] {get_full_name $port}]
  if {[lsort $pins] ne [lsort $ports]} {
    error "handoff-check: the abstract's pins differ from the netlist's ports"
  }
  puts "handoff-check: [llength $pins] signal pins in the abstract, as in the netlist"

  # Read the wrapper's budgets and the grade, as a top would
  read_sdc $check_dir/wrapper_$corner.sdc
  source $handoff_dir/grade.tcl
}

# Report the timing set-up and the worst slacks
check_setup -verbose
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "handoff-check: done"
