# Floorplan

source [file dirname [info script]]/common.tcl
source_settings floorplan
set stage_dir $build_dir/floorplan

read_kit
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FILES)
check_constraints $stage_dir/check_setup.txt

# Measure the netlist
# Only registers keep their unit in the flat netlist, so every other cell is counted in the unit whose
# registers or macros it feeds, by a walk back through the fan-in cones.
set block [ord::get_db_block]
set db [ord::get_db]
proc cell_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  expr {[$master getWidth] * [$master getHeight] / 1e6}
}
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first . $name] > 0} {
    dict set owner $name [lindex [split $name .] 0]
    lappend queue $inst
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set unit [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {![dict exists $owner [$source getName]]} {
          dict set owner [$source getName] $unit
          lappend next $source
        }
      }
    }
  }
  set queue $next
}
set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $inst]}]
    continue
  }
  set area [cell_area $inst]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $owner [$inst getName]]} {
    dict update unit_area [dict get $owner [$inst getName]] total {
      set total [expr {[info exists total] ? $total + $area : $area}]
    }
  }
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]
foreach unit [lsort [dict keys $unit_area]] {
  puts [format "floorplan: %-16s %7.0f um2" $unit [dict get $unit_area $unit]]
}

# Size the core
# The height is the larger of the macro stack and a 2:1 outline, and both sides fall on the site grid.
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $kit_site]] ne "NULL"} {
    set site $found
  }
}
set row_height [expr {[$site getHeight] / 1000.0}]
set site_width [expr {[$site getWidth] / 1000.0}]
set core_area [expr {($cell_area + $macro_area) / $fp_utilization}]
set core_height [expr {max($fp_min_core_height, sqrt($core_area / $fp_aspect))}]
set core_height [expr {ceil($core_height / $row_height - 1e-9) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin $fp_core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + $margin + $fp_south_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $fp_south_margin [expr {$margin + $core_width}] [expr {$fp_south_margin + $core_height}]]
source $kit_tracks
puts [format "floorplan: core %.2f x %.2f um, %.1f%% start utilization" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Measure a macro in um
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# Place a macro with its pins on the M4 tracks
# Its pins lie 60 nm off a 48 nm grid from its edge, so at most origins no pin is on a track and the router
# finds no access point. A move of under 48 nm toward the middle of the core, judged from the macro's own
# middle, puts them on it.
set core_x0 $margin
set core_y0 $fp_south_margin
set core_y1 [expr {$fp_south_margin + $core_height}]
set macro_orients {}
proc place_on_tracks {name orient x y} {
  global core_y0 core_y1 macro_orients
  set location [list [format %.3f $x] [format %.3f $y]]
  place_macro -macro_name $name -location $location -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] ox oy
  set bbox [[$inst findITerm addr_in\[0\]] getBBox]
  set centre [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set delta [expr {(($centre - 12) % 48 + 48) % 48}]
  if {$delta > 0} {
    set move [expr {$y + [lindex [macro_size $name] 1] / 2 < ($core_y0 + $core_y1) / 2 ? 48 - $delta : -$delta}]
    $inst setPlacementStatus PLACED
    $inst setLocation $ox [expr {$oy + $move}]
  }
  $inst setPlacementStatus FIRM
  lappend macro_orients $name $orient
}

# Place the macros
# The outline lists its columns of macros. The bands of the earlier layouts hold each macro kind in a block of two columns.
if {[info exists fp_columns]} {
  source $flow_dir/floorplan_columns.tcl
} else {
  source $flow_dir/floorplan_bands.tcl
}

# Cut rows and place taps
# Taps stand on a 25 um pitch, so that no cell is more than half that from one along its row.
tapcell -distance $fp_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

# Keep the channels sparse
# A blockage may not cover a fixed cell, so each channel's blockage stops short of the end caps at the macro
# halos and leaves a gap at every tap column.
set dbu 1000.0
foreach channel [expr {$fp_channel_max_density < 100 ? $channels : {}}] {
  lassign $channel channel_x0 channel_x1
  set inset [expr {$fp_macro_halo + $fp_channel_inset}]
  set spans [list [list [expr {$channel_x0 + $inset}] [expr {$channel_x1 - $inset}]]]
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set tap_x0 [expr {[$box xMin] / $dbu - 0.1}]
    set tap_x1 [expr {[$box xMax] / $dbu + 0.1}]
    set cut {}
    foreach span $spans {
      lassign $span x0 x1
      if {$tap_x1 <= $x0 || $tap_x0 >= $x1} {
        lappend cut $span
        continue
      }
      if {$tap_x0 > $x0} {
        lappend cut [list $x0 $tap_x0]
      }
      if {$tap_x1 < $x1} {
        lappend cut [list $tap_x1 $x1]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lassign $span x0 x1
    if {$x1 - $x0 > 0.5} {
      create_blockage -region [list $x0 $core_y0 $x1 $core_y1] -max_density $fp_channel_max_density
    }
  }
}

# Place the clock pin at the middle of the south edge
set track_pitch 0.048
set track_offset 0.012
set clock_x [expr {round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
place_pin -pin_name $fp_clock_port -layer $fp_pin_ver_layer -location [list $clock_x 0] \
  -pin_size $fp_clock_pin_size -force_to_die_boundary

# Place the other pins by edge
# The south group leaves room around the clock.
foreach {edge patterns} $fp_pin_edges {
  set names [lmap port [get_ports $patterns] {get_property $port name}]
  set names [lsearch -all -inline -not -exact $names $fp_clock_port]
  set_io_pin_constraint -pin_names $names -region [dict get $pin_regions $edge]
}
place_pins -hor_layers $fp_pin_hor_layer -ver_layers $fp_pin_ver_layer -min_distance 0.096 \
  -exclude [format "bottom:%.2f-%.2f" [expr {$clock_x - 2}] [expr {$clock_x + 2}]]

# Record the macro orientations
set out [open $stage_dir/macros.txt w]
foreach {name orient} $macro_orients {
  puts $out "$name $orient"
}
close $out

write_stage floorplan
