# Power grid targets

# Straps as {width spacing pitch offset}
# M7, M8 and M9 follow the bump grid: each rail has a strap every 8 um, 4 um either side of its pad centres,
# so that every 16 um pad covers two straps of its own rail. Offsets count from the core edge to a strap centre.
set pg_rail_width 0.018
set pg_straps {
  M5 {0.12 0.072 5.4 0.300}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 3.456 8.0 AUTO}
  M8 {1.6 2.4 8.0 AUTO}
  M9 {1.6 2.4 8.0 AUTO}
}

# Via cut pitches
# The kit's deck wants 45 nm between V6 and V7 cuts and 57 nm between V8 cuts, which the default arrays break.
set pg_cut_pitch {
  {M6 M7} {0.078 0.078}
  {M7 M8} {0.078 0.078}
  {M8 M9} {0.114 0.114}
}

# Bump pads over the slice
# Each rail is fed by 16 um pads on a 40 um grid, and the two grids are offset by half a pitch both ways. The
# grids are centred on the die, a VDD pad 10 um south-west of the centre and a VSS pad 10 um north-east of it,
# so that both rails see the same pattern. A pad counts when its centre lies over the core.
set pg_pad_size 16.0
set pg_pad_pitch 40.0
set pg_pad_origin {VDD {-10.0 -10.0} VSS {10.0 10.0}}

# Macro powers for the drop analysis, in watts
set pg_macro_power {
  fakeram7_256x256 0.006
  fakeram_256x128 0.004
  fakeram_256x64 0.0025
}

# Resistance of the power-only layers, which the kit leaves out
set pg_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Drop limit at the slow corner's supply
set pg_supply 0.63
set pg_ir_limit_pct 2.0
