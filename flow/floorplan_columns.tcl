# Floorplan in macro columns

# Find each unit's macros
# A column names a macro by its unit and its place among the unit's macros in the order of their names.
set unit_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend unit_macros [lindex [split [$inst getName] .] 0] [$inst getName]
  }
}
proc column_macro {entry} {
  global unit_macros
  lassign $entry unit index
  if {![dict exists $unit_macros $unit] || $index >= [llength [dict get $unit_macros $unit]]} {
    error "floorplan: no macro $index in $unit"
  }
  lindex [lsort [dict get $unit_macros $unit]] $index
}

# Size the columns
# A macro column is as wide as its widest macro and the halos, a channel has its own width, and the logic
# columns share the rest by their units' area.
set fixed_width 0.0
set logic_area 0.0
set widths {}
foreach column $fp_columns {
  set kind [lindex $column 0]
  switch $kind {
    macros {
      set widest 0.0
      foreach entry [lrange $column 2 3] {
        if {[llength $entry]} {
          set widest [expr {max($widest, [lindex [macro_size [column_macro $entry]] 0])}]
        }
      }
      set width [expr {$widest + 2 * $fp_macro_halo}]
    }
    channel {
      set width [lindex $column 1]
    }
    logic {
      set width 0.0
      foreach unit [lindex $column 1] {
        if {[dict exists $unit_area $unit]} {
          set logic_area [expr {$logic_area + [dict get $unit_area $unit]}]
        }
      }
    }
    default {
      error "floorplan: unknown column kind $kind"
    }
  }
  set fixed_width [expr {$fixed_width + $width}]
  lappend widths $width
}
set free_width [expr {$core_width - $fixed_width}]
if {$free_width < 0 || $logic_area <= 0} {
  error [format "floorplan: the columns need %.1f um of the core's %.1f um, with a logic column for the rest" \
    $fixed_width $core_width]
}
set index 0
foreach column $fp_columns {
  if {[lindex $column 0] eq "logic"} {
    set area 0.0
    foreach unit [lindex $column 1] {
      if {[dict exists $unit_area $unit]} {
        set area [expr {$area + [dict get $unit_area $unit]}]
      }
    }
    lset widths $index [expr {$free_width * $area / $logic_area}]
  }
  incr index
}

# Place the columns
# A column facing east turns its macros MY, or R180 when flush north, and one facing west R0, or MX when flush
# north, so that the control pins lie toward the middle of the core. Each macro stands on the pin side of its
# column.
set x $core_x0
set channels {}
foreach column $fp_columns width $widths {
  set kind [lindex $column 0]
  set x1 [expr {$x + $width}]
  if {$kind eq "macros"} {
    lassign $column -> face north south
    foreach entry [list $north $south] side {north south} {
      if {![llength $entry]} {
        continue
      }
      set name [column_macro $entry]
      lassign [macro_size $name] macro_width macro_height
      set flush_north [expr {$side eq "north"}]
      if {$face eq "east"} {
        set orient [expr {$flush_north ? "R180" : "MY"}]
        set macro_x [expr {$x1 - $fp_macro_halo - $macro_width}]
      } else {
        set orient [expr {$flush_north ? "MX" : "R0"}]
        set macro_x [expr {$x + $fp_macro_halo}]
      }
      set macro_y [expr {$flush_north ? $core_y1 - $macro_height : $core_y0}]
      place_on_tracks $name $orient $macro_x $macro_y
    }
    set label [join [lmap entry [list $north $south] {expr {[llength $entry] ? [join $entry :] : "-"}}] " over "]
    puts [format "floorplan: column %.1f to %.1f um, %s, pins %s" $x $x1 $label $face]
  } else {
    puts [format "floorplan: %s %.1f to %.1f um" $kind $x $x1]
  }
  set x $x1
}
check_macros

# Find the free stretches of each edge
# A macro within a halo of an edge closes that edge from one halo before it to one halo after it.
proc free_spans {edge} {
  global core_x0 core_y0 core_y1 core_width fp_macro_halo
  set core_x1 [expr {$core_x0 + $core_width}]
  set reach [expr {$fp_macro_halo + 0.1}]
  set closed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}] \
      x0 y0 x1 y1
    switch $edge {
      north { set touches [expr {$y1 > $core_y1 - $reach}]; set span [list $x0 $x1] }
      south { set touches [expr {$y0 < $core_y0 + $reach}]; set span [list $x0 $x1] }
      west  { set touches [expr {$x0 < $core_x0 + $reach}]; set span [list $y0 $y1] }
      east  { set touches [expr {$x1 > $core_x1 - $reach}]; set span [list $y0 $y1] }
    }
    if {$touches} {
      lappend closed [list [expr {[lindex $span 0] - $fp_macro_halo}] [expr {[lindex $span 1] + $fp_macro_halo}]]
    }
  }
  set start [expr {$edge in {north south} ? $core_x0 : $core_y0}]
  set end [expr {$edge in {north south} ? $core_x1 : $core_y1}]
  set spans {}
  foreach span [lsort -real -index 0 $closed] {
    lassign $span a b
    if {$a > $start} {
      lappend spans [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  if {$end > $start} {
    lappend spans [list $start $end]
  }
  return $spans
}

# Hold the pins to the free stretches
# West and east pins take the longest free stretch of their edge. North pins take a window on the nearest free
# stretch to the middle of the die that is wide enough for them, and south pins a window on the stretch that
# holds the clock pin.
set middle [expr {$core_x0 + $core_width / 2}]
set half_window [expr {$fp_pin_window / 2}]
set pin_regions [dict create]
foreach {edge side} {west left east right} {
  set longest {}
  foreach span [free_spans $edge] {
    if {![llength $longest] || [lindex $span 1] - [lindex $span 0] > [lindex $longest 1] - [lindex $longest 0]} {
      set longest $span
    }
  }
  lassign $longest a b
  dict set pin_regions $edge [format "%s:%.2f-%.2f" $side [expr {$a + 1}] [expr {$b - 1}]]
}
set nearest {}
set best 1e9
foreach span [free_spans north] {
  lassign $span a b
  if {$b - $a < $fp_north_min_span} {
    continue
  }
  set distance [expr {$middle < $a ? $a - $middle : ($middle > $b ? $middle - $b : 0.0)}]
  if {$distance < $best} {
    set best $distance
    set nearest $span
  }
}
lassign $nearest a b
set centre [expr {min(max($middle, $a + $half_window), $b - $half_window)}]
dict set pin_regions north [format "top:%.2f-%.2f" [expr {max($a, $centre - $half_window) + 1}] \
  [expr {min($b, $centre + $half_window) - 1}]]
set clock_span {}
foreach span [free_spans south] {
  lassign $span a b
  if {$a + $fp_clock_room_west <= $middle && $middle + $fp_clock_room_east <= $b} {
    set clock_span $span
  }
}
if {![llength $clock_span]} {
  error "floorplan: a macro closes the south edge at the clock pin, [format %.1f $middle] um"
}
lassign $clock_span a b
dict set pin_regions south [format "bottom:%.2f-%.2f" [expr {max($a, $middle - $half_window) + 1}] \
  [expr {min($b, $middle + $half_window) - 1}]]
dict for {edge region} $pin_regions {
  puts "floorplan: $edge pins on $region"
}
