# Power grid targets of drop recovery

# Feeds at the row ends beside the macros
# Release 2.0 had its worst drop on both rails at rows that end against a macro halo, 3 to 5 um along the M1 and
# M2 rails from the nearest M5 via stack, with nothing feeding them from the macro side. A pair of M5 straps just
# inside each such row end gives it via stacks of its own. The row ends are read from the floorplan's rows: every
# row start or end inside the core that faces a macro within pg_feed_reach gets a pair, 0.09 um inside it with
# VDD toward the row start. A pitch wider than the core gives one pair.
set pg_feed_inset 0.09
set pg_feed_pitch 400.0
set pg_feed_reach 2.0

proc own_straps {block} {
  global pg_straps pg_feed_inset pg_feed_pitch pg_feed_reach
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_west [expr {[$core xMin] / $micron}]
  set core_east [expr {[$core xMax] / $micron}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [lmap edge {xMin yMin xMax yMax} {expr {[$box $edge] / $micron}}]
    }
  }

  # Find the row ends that face a macro
  set starts {}
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [lmap edge {xMin yMin xMax yMax} {expr {[$box $edge] / $micron}}] x0 y0 x1 y1
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {$my1 <= $y0 || $my0 >= $y1} {
        continue
      }
      if {$x0 > $core_west && $x0 - $mx1 >= 0 && $x0 - $mx1 <= $pg_feed_reach} {
        lappend starts $x0
      }
      if {$x1 < $core_east && $mx0 - $x1 >= 0 && $mx0 - $x1 <= $pg_feed_reach} {
        lappend ends $x1
      }
    }
  }
  set starts [lsort -real -unique $starts]
  set ends [lsort -real -unique $ends]
  puts "power: row-end feeds at starts [join $starts] and ends [join $ends] um"
  if {![llength $starts] && ![llength $ends]} {
    error "power: no row end faces a macro"
  }

  # Place a pair inside each
  lassign [dict get $pg_straps M5] width spacing
  set straps {}
  foreach x $starts {
    set centre [expr {$x + $pg_feed_inset + $width / 2.0}]
    lappend straps M5 [list $width $spacing $pg_feed_pitch [format %.3f [expr {$centre - $core_west}]]]
  }
  foreach x $ends {
    set centre [expr {$x - $pg_feed_inset - 1.5 * $width - $spacing}]
    lappend straps M5 [list $width $spacing $pg_feed_pitch [format %.3f [expr {$centre - $core_west}]]]
  }
  return $straps
}

# The block keeps 1.4% of each rail, so that 0.6% is left to the chip
set pg_ir_limit_pct 1.4
