# Spare cells and revision tie cells

source [file dirname [info script]]/common.tcl
source_settings spares
set stage_dir $build_dir/power

read_stage power
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

proc um {value} {
  expr {$value / $::micron}
}

proc plain {name} {
  string map {\\ {}} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "spares: no instance $name"
  }
  return $inst
}

# Collect the rows by their south edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]

# Find the full-height columns
# The row ends cut the core into vertical strips. A strip's free extent is the set of row runs that cover it,
# and neighbouring strips with the same extent join. A strip free over the core's height and at least
# spare_min_column_width wide is a logic column.
proc runs_over {x0 x1 y_min y_max} {
  global rows row_height
  set covered {}
  dict for {y segments} $rows {
    if {$y < $y_min || $y >= $y_max} {
      continue
    }
    foreach segment $segments {
      if {[lindex $segment 0] <= $x0 && [lindex $segment 1] >= $x1} {
        lappend covered $y
        break
      }
    }
  }
  set runs {}
  foreach y [lsort -integer $covered] {
    if {[llength $runs] && [lindex $runs end 1] == $y} {
      lset runs end 1 [expr {$y + $row_height}]
    } else {
      lappend runs [list $y [expr {$y + $row_height}]]
    }
  }
  return $runs
}

set edges {}
dict for {y segments} $rows {
  foreach segment $segments {
    lappend edges [lindex $segment 0] [lindex $segment 1]
  }
}
set edges [lsort -integer -unique $edges]
set core_height [expr {[$core yMax] - [$core yMin]}]
set min_width [expr {int($spare_min_column_width * $micron)}]
set full {}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set x0 [lindex $edges $index]
  set x1 [lindex $edges [expr {$index + 1}]]
  set runs [runs_over $x0 $x1 [$core yMin] [$core yMax]]
  if {[llength $runs] != 1 || [lindex $runs 0 1] - [lindex $runs 0 0] < 0.95 * $core_height} {
    continue
  }
  if {[llength $full] && [lindex $full end 1] == $x0} {
    lset full end 1 $x1
  } else {
    lappend full [list $x0 $x1 {*}[lindex $runs 0]]
  }
}
set full [lmap column $full {
  if {[lindex $column 1] - [lindex $column 0] < $min_width} continue
  list [lindex $column 0] [lindex $column 2] [lindex $column 1] [lindex $column 3]
}]
if {[llength $full] != [llength $spare_full_height_columns]} {
  error "spares: [llength $full] full-height columns, expected [llength $spare_full_height_columns]"
}
set named {}
foreach rectangle $full column $spare_full_height_columns {
  lappend named [list $column $rectangle]
}

# Find the rest of the free area
# Between the columns the free area is cut at every row run's ends into bands, each band's free run of strips
# joins into slabs, and slabs of the same extent in neighbouring bands join into rectangles. A rectangle west of
# the columns is the corner-turn band, and one narrower or lower than spare_min_column_width is a macro channel.
set outside {}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set x0 [lindex $edges $index]
  set x1 [lindex $edges [expr {$index + 1}]]
  set inside 0
  foreach column $full {
    if {$x0 >= [lindex $column 0] && $x1 <= [lindex $column 2]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend outside [list $x0 $x1]
  }
}
set y_edges {}
foreach strip $outside {
  foreach run [runs_over {*}$strip [$core yMin] [$core yMax]] {
    lappend y_edges {*}$run
  }
}
set y_edges [lsort -integer -unique $y_edges]
set slabs {}
for {set band 0} {$band < [llength $y_edges] - 1} {incr band} {
  set y0 [lindex $y_edges $band]
  set y1 [lindex $y_edges [expr {$band + 1}]]
  set open {}
  foreach strip $outside {
    set runs [runs_over {*}$strip $y0 $y1]
    if {[llength $runs] == 1 && [lindex $runs 0 0] == $y0 && [lindex $runs 0 1] == $y1} {
      if {[llength $open] && [lindex $open end 1] == [lindex $strip 0]} {
        lset open end 1 [lindex $strip 1]
      } else {
        lappend open $strip
      }
    }
  }
  foreach segment $open {
    set joined 0
    for {set index 0} {$index < [llength $slabs]} {incr index} {
      lassign [lindex $slabs $index] sx0 sy0 sx1 sy1
      if {$sx0 == [lindex $segment 0] && $sx1 == [lindex $segment 1] && $sy1 == $y0} {
        lset slabs $index 3 $y1
        set joined 1
      }
    }
    if {!$joined} {
      lappend slabs [list [lindex $segment 0] $y0 [lindex $segment 1] $y1]
    }
  }
}
set west_limit [lindex $full 0 0]
foreach rectangle [lsort -integer -index 1 [lsort -integer -index 0 $slabs]] {
  lassign $rectangle x0 y0 x1 y1
  if {$x1 - $x0 < $min_width || $y1 - $y0 < $min_width} {
    lappend named [list $spare_channel_column $rectangle]
  } elseif {$x1 <= $west_limit} {
    lappend named [list $spare_west_column $rectangle]
  } else {
    error "spares: free rectangle [lmap value $rectangle {um $value}] um lies in no column"
  }
}
foreach entry $named {
  puts "spares: [lindex $entry 0] over [lmap value [lindex $entry 1] {format %.3f [um $value]}] um"
}

# Place on the grid
# Free sites are taken from the rows, with every placed cell and every spare already placed kept clear.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_run {y x width} {
  global rows taken site_width
  set x [expr {int(round($x))}]
  set y [expr {int($y)}]
  if {![dict exists $rows $y]} {
    return ""
  }
  set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach segment [dict get $rows $y] {
    lassign $segment row_x0 row_x1 orient
    if {$row_x1 - $row_x0 < $width || $row_x0 > $x + $width || $row_x1 < $x} {
      continue
    }
    set start [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
    for {set step 0} {$step < 2000} {incr step} {
      foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
          continue
        }
        set clear 1
        foreach interval $used {
          if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $candidate $orient]
        }
      }
    }
  }
  return ""
}

proc nearest_row {y} {
  global rows
  set best ""
  dict for {row_y segments} $rows {
    if {$best eq "" || abs($row_y - $y) < abs($best - $y)} {
      set best $row_y
    }
  }
  return $best
}

# $(place_row CELLS X Y) places named masters side by side in the row at y, centred on x, and fixes them.
proc place_row {cells x y} {
  global db block taken
  set width 0
  foreach {name master} $cells {
    incr width [[$db findMaster $master] getWidth]
  }
  set spot [free_run $y [expr {$x - $width / 2}] $width]
  if {$spot eq ""} {
    error "spares: no room for [lindex $cells 0] at [um $x] [um $y] um"
  }
  lassign $spot left orient
  set placed {}
  foreach {name master} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    $inst setOrient $orient
    $inst setLocation $left [expr {int($y)}]
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
    lappend placed $inst
  }
  dict lappend taken [expr {int($y)}] [list [lindex $spot 0] $left]
  return $placed
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# $(pin_anchor PATTERN INSET) is the centre of the matching pins, pulled INSET um into the core.
proc pin_anchor {pattern inset} {
  global block core micron
  set sum_x 0
  set sum_y 0
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr pins
    }
  }
  if {$pins == 0} {
    error "spares: no pin matches $pattern"
  }
  set x [expr {$sum_x / $pins}]
  set y [expr {$sum_y / $pins}]
  set inset [expr {int($inset * $micron)}]
  list $x [expr {$y > ([$core yMin] + [$core yMax]) / 2 ? $y - $inset : $y + $inset}]
}
lassign [pin_anchor $spare_ctrl_pins $spare_ctrl_inset] ctrl_x ctrl_y
set ctrl_reach [expr {$spare_ctrl_reach * $micron}]

# Clock nets of the spare flops
set core_clock [[[find_inst $spare_core_clock_register] findITerm $spare_flop_clock_pin] getNet]
set ctrl_clock [[[find_inst $spare_ctrl_clock_register] findITerm $spare_flop_clock_pin] getNet]
puts "spares: core flops on [$core_clock getName], ctrl flops on [$ctrl_clock getName]"

# Build the clusters
set report [open $stage_dir/spares.txt w]
puts $report "instance\tcell\tcluster\tx_um\ty_um"
set counts [dict create]
set total_cells 0
set total_area 0.0
foreach entry $named {
  lassign $entry column rectangle
  lassign $rectangle x0 y0 x1 y1
  set across [expr {max(1, int(ceil((($x1 - $x0) / $micron) / $spare_pitch - 1e-9)))}]
  set up [expr {max(1, int(ceil((($y1 - $y0) / $micron) / $spare_pitch - 1e-9)))}]
  for {set row 0} {$row < $up} {incr row} {
    for {set col 0} {$col < $across} {incr col} {
      set index [expr {[dict exists $counts $column] ? [dict get $counts $column] : 0}]
      dict set counts $column [expr {$index + 1}]
      set cluster [format "spare_%s_%02d" $column $index]
      set x [expr {$x0 + ($col + 0.5) * ($x1 - $x0) / $across}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $up}]

      # Split the mix into two rows of about equal width
      set mix {}
      foreach {kind master} $spare_mix {
        if {$column ne $spare_channel_column || $kind ni $spare_channel_kinds_left_out} {
          lappend mix $kind $master
        }
      }
      if {abs($x - $ctrl_x) <= $ctrl_reach && abs($y - $ctrl_y) <= $ctrl_reach} {
        lappend mix {*}$spare_ctrl_flop
      }
      set half 0
      foreach {kind master} $mix {
        incr half [[$db findMaster $master] getWidth]
      }
      set half [expr {$half / 2}]
      set south {}
      set north {}
      set width 0
      foreach {kind master} $mix {
        if {$width < $half} {
          lappend south ${cluster}_$kind $master
        } else {
          lappend north ${cluster}_$kind $master
        }
        incr width [[$db findMaster $master] getWidth]
      }
      set base [nearest_row [expr {$y - $row_height}]]
      if {![dict exists $rows [expr {$base + $row_height}]] || $base + $row_height >= $y1} {
        set base [expr {$base - $row_height}]
      }
      set insts [concat [place_row $south $x $base] [place_row $north $x [expr {$base + $row_height}]]]

      # Tie the inputs and hang the flops on their clocks
      set tie [$block findInst ${cluster}_$spare_tie]
      set tie_net [odb::dbNet_create $block ${cluster}_tie]
      [$tie findITerm L] connect $tie_net
      foreach inst $insts {
        set kind [string range [$inst getName] [string length ${cluster}_] end]
        if {$inst eq $tie} {
          $inst setDoNotTouch 1
        } elseif {[string match *flop $kind]} {
          [$inst findITerm $spare_flop_data_pin] connect $tie_net
          [$inst findITerm $spare_flop_clock_pin] connect [expr {$kind eq "ctrl_flop" ? $ctrl_clock : $core_clock}]
        } else {
          foreach iterm [input_pins $inst] {
            $iterm connect $tie_net
          }
          $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] ix iy
        set master [$inst getMaster]
        puts $report [format "%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [$master getName] $cluster [um $ix] [um $iy]]
        incr total_cells
        set total_area [expr {$total_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
      $tie_net setDoNotTouch 1
    }
  }
}
close $report
set summary {}
dict for {column count} $counts {
  lappend summary "$count in $column"
}
puts [format "spares: [join $summary {, }], %d cells, %.1f um2" $total_cells $total_area]

# Place the revision tie pairs
# Each bit's pair stands side by side, low cell first, and both cells and the bit's net are kept.
set pairs [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string match $spare_revision_pattern $name] && [regexp {g_bit\[(\d+)\]\.u_(low|high)$} $name -> bit side]} {
    dict set pairs $bit $side $inst
  }
}
if {[dict size $pairs] == 0} {
  error "spares: no revision tie cells match $spare_revision_pattern"
}
lassign [pin_anchor $spare_revision_pins $spare_revision_inset] x y
set cells {}
foreach bit [lsort -integer [dict keys $pairs]] {
  foreach side {low high} {
    if {![dict exists $pairs $bit $side]} {
      error "spares: revision bit $bit has no $side tie cell"
    }
    set inst [dict get $pairs $bit $side]
    lappend cells [$inst getName] [[$inst getMaster] getName]
  }
}
set placed [place_row $cells $x [nearest_row $y]]
foreach inst $placed {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}
lassign [[lindex $placed 0] getLocation] rx ry
puts [format "spares: %d revision bits, tie pairs at %.3f %.3f um" [dict size $pairs] [um $rx] [um $ry]]

global_connect
write_stage power
