# Floorplan of an earlier layout

source [file dirname [info script]]/common.tcl
source_settings floorplan
set stage_dir $build_dir/floorplan

read_kit
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FILES)
check_constraints $stage_dir/check_setup.txt

# Take the outline, rows, tracks, pins and macros
# A revision that replaces a released layout keeps its die, pin positions and macro positions exactly, so they are
# read from that layout's floorplan rather than derived again from the netlist's area.
# The reference's cells and nets are its own netlist's, so of its components only the macros are read.
set reference $::env(FLOORPLAN_REFERENCE)
set in [open $reference]
set out [open $stage_dir/reference.def w]
set section ""
while {[gets $in line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) } $line -> section]} {
    if {$section eq "COMPONENTS"} {
      set components {}
    }
    continue
  }
  if {$section ne ""} {
    if {[string match "END $section" $line]} {
      if {$section eq "COMPONENTS"} {
        puts $out "COMPONENTS [llength $components] ;"
        puts $out [join $components \n]
        puts $out "END COMPONENTS"
      }
      set section ""
    } elseif {$section eq "COMPONENTS" && [lindex $line 2] in $kit_macros} {
      lappend components $line
    }
    continue
  }
  puts $out $line
}
close $in
close $out
read_def -floorplan_initialize $stage_dir/reference.def
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "floorplan: [$inst getName] has no place in $reference"
    }
    $inst setPlacementStatus FIRM
    incr macros
  }
}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no pin in $reference"
  }
}
puts "floorplan: die, rows, [llength [$block getBTerms]] pins and $macros macros from $reference"

# Place the taps
# The rows are already cut around the macro halos, so the taps fall where the reference put them.
tapcell -distance $fp_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

# Record the macro orientations
set out [open $stage_dir/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "[$inst getName] [$inst getOrient]"
  }
}
close $out

write_stage floorplan
