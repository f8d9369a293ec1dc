# Power grid targets of drop recovery

# Feeds at the row ends beside the macros
# Release 2.0 had its worst drop on both rails at rows that end against a macro halo, 3 to 5 um along the M1 and
# M2 rails from the nearest M5 via stack, with nothing feeding them from the macro side. A pair of M5 straps just
# inside each such row end gives it via stacks of its own. The macros stand where Release 2.0 placed them, so the
# row ends are fixed: row starts east of a macro and row ends west of one, in um from the die's west edge.
set pg_feed_row_starts {19.818 62.262 85.968 159.408 247.914 336.69}
set pg_feed_row_ends {24.786 67.23 140.616 193.914 301.374}

# Each pair stands 0.09 um inside its row end, VDD toward the row start. A pitch wider than the core gives one pair.
set pg_feed_inset 0.09
set pg_feed_pitch 400.0
set core_west 1.08
lassign [dict get $pg_straps M5] feed_width feed_spacing
foreach x $pg_feed_row_starts {
  set centre [expr {$x + $pg_feed_inset + $feed_width / 2.0}]
  lappend pg_straps M5 [list $feed_width $feed_spacing $pg_feed_pitch [format %.3f [expr {$centre - $core_west}]]]
}
foreach x $pg_feed_row_ends {
  set centre [expr {$x - $pg_feed_inset - 1.5 * $feed_width - $feed_spacing}]
  lappend pg_straps M5 [list $feed_width $feed_spacing $pg_feed_pitch [format %.3f [expr {$centre - $core_west}]]]
}

# The block keeps 1.4% of each rail, so that 0.6% is left to the chip
set pg_ir_limit_pct 1.4
