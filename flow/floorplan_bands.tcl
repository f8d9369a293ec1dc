# Floorplan in full-height bands

# Size the bands
# Macro bands take their columns, channel and halos. The logic bands share the rest by their units' area.
proc block_width {block} {
  global fp_macro_blocks fp_macro_halo
  set spec [dict get $fp_macro_blocks $block]
  set widest 0.0
  foreach row [dict get $spec rows] {
    lassign $row west east
    set width [expr {[lindex [macro_size $west] 0] + [lindex [macro_size $east] 0]}]
    set widest [expr {max($widest, $width)}]
  }
  expr {$widest + [dict get $spec channel] + 2 * $fp_macro_halo}
}
set fixed_width 0.0
set logic_area 0.0
foreach band $fp_bands {
  lassign $band kind what
  if {$kind eq "macros"} {
    set fixed_width [expr {$fixed_width + [block_width $what]}]
  } else {
    foreach unit $what {
      if {[dict exists $unit_area $unit]} {
        set logic_area [expr {$logic_area + [dict get $unit_area $unit]}]
      }
    }
  }
}
set free_width [expr {$core_width - $fixed_width}]
set widths {}
set last [expr {[llength $fp_bands] - 1}]
foreach band $fp_bands {
  lassign $band kind what
  if {$kind eq "macros"} {
    lappend widths [block_width $what]
    continue
  }
  set area 0.0
  foreach unit $what {
    if {[dict exists $unit_area $unit]} {
      set area [expr {$area + [dict get $unit_area $unit]}]
    }
  }
  lappend widths [expr {$free_width * $area / $logic_area}]
}

# Widen the east strip to its least width at the cost of the other logic bands
set short [expr {$fp_east_strip_min - [lindex $widths $last]}]
if {$short > 0} {
  set others [expr {$free_width - [lindex $widths $last]}]
  set scaled {}
  foreach band $fp_bands width $widths {
    if {[lindex $band 0] eq "logic"} {
      set width [expr {$width * ($others - $short) / $others}]
    }
    lappend scaled $width
  }
  set widths [lreplace $scaled $last $last $fp_east_strip_min]
}

# Keep the middle of the die in a logic band
# clock_reset sits at the clock pin and axil_regs at the middle of the north edge. When the middle falls in or
# near a macro band, that band moves by the shorter way, and the logic bands on either side trade the width.
set middle [expr {$core_width / 2}]
set x 0.0
set index 0
foreach band $fp_bands width $widths {
  set x1 [expr {$x + $width}]
  if {[lindex $band 0] eq "macros" && $x - $fp_middle_margin < $middle && $middle < $x1 + $fp_middle_margin} {
    set west_move [expr {$x1 - ($middle - $fp_middle_margin)}]
    set east_move [expr {($middle + $fp_middle_margin) - $x}]
    set west_width [lindex $widths [expr {$index - 1}]]
    set east_width [lindex $widths [expr {$index + 1}]]
    if {$west_move <= $east_move && $west_width - $west_move >= $fp_min_logic_band} {
      set shift [expr {-$west_move}]
    } elseif {$east_width - $east_move >= $fp_min_logic_band} {
      set shift $east_move
    } else {
      error "floorplan: no logic band can take the middle of the die"
    }
    lset widths [expr {$index - 1}] [expr {$west_width + $shift}]
    lset widths [expr {$index + 1}] [expr {$east_width - $shift}]
    puts [format "floorplan: %s band moved %.1f um to clear the middle" [lindex $band 1] $shift]
    break
  }
  set x $x1
  incr index
}

# Place the macro blocks
# West columns face east (MY, or R180 when flipped) and east columns face west (R0, or MX when flipped). Even
# rows are flipped so that the control pins of each pair of rows meet in its middle.
set x $core_x0
set band_edges {}
set channels {}
foreach band $fp_bands width $widths {
  lassign $band kind what
  lappend band_edges [list $kind $x [expr {$x + $width}]]
  if {$kind eq "macros"} {
    set spec [dict get $fp_macro_blocks $what]
    set rows [dict get $spec rows]
    set stack 0.0
    foreach row $rows {
      set stack [expr {$stack + [lindex [macro_size [lindex $row 0]] 1]}]
    }
    set gap [expr {($core_height - $stack) / max(1, [llength $rows] - 1)}]
    set west_width 0.0
    foreach row $rows {
      set west_width [expr {max($west_width, [lindex [macro_size [lindex $row 0]] 0])}]
    }
    set channel_x0 [expr {$x + $fp_macro_halo + $west_width}]
    set channel_x1 [expr {$channel_x0 + [dict get $spec channel]}]
    set y $core_y1
    set index 0
    foreach row $rows {
      lassign $row west east
      lassign [macro_size $west] west_w height
      set y [expr {$y - $height}]
      set flipped [expr {$index % 2 == 0}]
      set west_orient [expr {$flipped ? "R180" : "MY"}]
      set east_orient [expr {$flipped ? "MX" : "R0"}]
      set west_x [expr {$channel_x0 - $west_w}]
      foreach {name orient mx} [list $west $west_orient $west_x $east $east_orient $channel_x1] {
        place_on_tracks $name $orient $mx $y
      }
      set y [expr {$y - $gap}]
      incr index
    }

    lappend channels [list $channel_x0 $channel_x1]
  }
  set x [expr {$x + $width}]
}
foreach edge $band_edges {
  puts [format "floorplan: %s band %.1f to %.1f um" {*}$edge]
}
check_macros

# Find the middle band
set middle [expr {$margin + $core_width / 2}]
set middle_band {}
foreach edge $band_edges {
  lassign $edge kind x0 x1
  if {$x0 <= $middle && $middle < $x1} {
    set middle_band $edge
  }
}
if {[lindex $middle_band 0] ne "logic"} {
  error "floorplan: the middle of the die falls in a macro band"
}
lassign $middle_band -> middle_x0 middle_x1

# Hold the pins to their edges
# North and south pins stay within a window on the middle of the die, clipped to the middle logic band.
set window_x0 [expr {max($middle_x0 + 1, $margin + $core_width / 2 - $fp_pin_window / 2)}]
set window_x1 [expr {min($middle_x1 - 1, $margin + $core_width / 2 + $fp_pin_window / 2)}]
set pin_regions [dict create west left:* east right:* \
  north [format "top:%.2f-%.2f" $window_x0 $window_x1] south [format "bottom:%.2f-%.2f" $window_x0 $window_x1]]
