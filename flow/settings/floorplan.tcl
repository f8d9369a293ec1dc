# Floorplan targets

# Outline
# Flip-flops are counted at the size of their scan twin, because the swap comes after the outline is fixed.
set fp_utilization 0.63
set fp_aspect 2.0
set fp_min_core_height 170.0
set fp_core_margin 1.08
# The clock port's driver and load of the specification leave 0.4 fF for the pin buffer and its wire at 45 ps of
# slew, so the south edge keeps one row between the die edge and the core, and the pin buffer sits 0.35 um in.
set fp_south_margin 0.27

# Macro blocks
# Each block is two columns of macros with their pins facing a shared channel. Rows are listed from north to
# south, each as {west east}, and the first and last rows are flush with the core edge.
set fp_macro_blocks {
  corner_turn {
    channel 14.0
    rows {
      {u_corner_turn_x.u_ram_b0_p0.u_macro u_corner_turn_x.u_ram_b0_p1.u_macro}
      {u_corner_turn_x.u_ram_b1_p0.u_macro u_corner_turn_x.u_ram_b1_p1.u_macro}
      {u_corner_turn_y.u_ram_b1_p0.u_macro u_corner_turn_y.u_ram_b1_p1.u_macro}
      {u_corner_turn_y.u_ram_b0_p0.u_macro u_corner_turn_y.u_ram_b0_p1.u_macro}
    }
  }
  coefficients {
    channel 16.0
    rows {
      {u_correction.u_ram_s0_p0.u_macro u_correction.u_ram_s0_p1.u_macro}
      {u_correction.u_ram_s1_p0.u_macro u_correction.u_ram_s1_p1.u_macro}
    }
  }
  planes {
    channel 24.0
    rows {
      {u_stokes.u_ram_s0_p0.u_macro u_stokes.u_ram_s0_p1.u_macro}
      {u_stokes.u_ram_s1_p0.u_macro u_stokes.u_ram_s1_p1.u_macro}
    }
  }
}

# Bands from west to east
# A logic band is as wide as its share of the logic area that the units listed for it hold.
set fp_bands {
  {logic {u_ingest u_row_fft_x u_row_fft_y}}
  {macros corner_turn}
  {logic {u_col_fft_x u_col_fft_y u_clock_reset u_axil_regs u_frame_control}}
  {macros coefficients}
  {logic {u_correction u_stokes}}
  {macros planes}
  {logic {u_image_out}}
}
set fp_east_strip_min 15.0

# Room kept between the middle of the die and a macro band, for clock_reset and the clock pin
set fp_middle_margin 3.0
set fp_min_logic_band 15.0

# Keep-outs
# The hard halo takes rows away around each macro. The channels stay open: a partial blockage of 55% kept the
# placer out of them entirely, which moved the macro-pin flops behind the macros and cost over 1 ns of setup.
# A value below 100 brings the channel blockages back.
set fp_macro_halo 1.0
set fp_channel_max_density 100
set fp_channel_inset 0.5

# Pins by edge
# The north and south groups sit over the logic band that holds the middle of the die.
set fp_pin_edges {
  west  {s_axis_*}
  east  {m_axis_*}
  north {s_axil_* sync_in}
  south {rst_n test_mode scan_en scan_in* scan_out*}
}
set fp_clock_port core_clk
set fp_pin_window 60.0
set fp_pin_hor_layer M4
set fp_pin_ver_layer M5
# M5 takes only the widths of its width table (0.024, 0.12 um and up), so the clock pin is a single track wide.
# The router covers the whole pin with wire, so the pin ends just past the pin buffer's input.
set fp_clock_pin_size {0.024 0.42}

set fp_tap_distance 25

# Outline
# The slice is built on floorplan a, columns of macros at 2:1, where no two 84 um macros share a column.
# FLOORPLAN=b gives the other 2:1 trial, and FLOORPLAN=bands the 1.79:1 bands of the earlier layouts. The
# derivative at L = 2 was tried on pinwheels and stacks.
# Each column entry is {macros FACE NORTH SOUTH}, with the macro flush with each edge given as {unit index}
# (the unit's macros in the order of their names), {channel WIDTH}, or {logic UNITS}, whose columns share the
# rest of the width by their units' area. The planes and, in a, the coefficients stand as a pinwheel: two macros
# face each other across a channel from opposite edges, and the outer two face the open rows beside them.
set fp_variant a
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne ""} {
  set fp_variant $::env(FLOORPLAN)
}
switch $fp_variant {
  bands {}
  a {
    # Corner-turn rows of their own at the west edge, X flush north and Y flush south
    set fp_min_core_height 0.0
    set fp_columns {
      {macros east {u_corner_turn_x 0} {u_corner_turn_y 0}}
      {channel 5.0}
      {macros west {u_corner_turn_x 1} {u_corner_turn_y 1}}
      {macros east {u_corner_turn_x 2} {u_corner_turn_y 2}}
      {channel 5.0}
      {macros west {u_corner_turn_x 3} {u_corner_turn_y 3}}
      {macros east {} {u_correction 2}}
      {channel 1.0}
      {macros east {u_correction 0} {}}
      {channel 5.0}
      {macros west {} {u_correction 1}}
      {channel 1.0}
      {macros west {u_correction 3} {}}
      {macros east {u_stokes 2} {}}
      {channel 1.0}
      {macros east {} {u_stokes 0}}
      {logic {u_stokes}}
      {macros west {u_stokes 1} {}}
      {channel 1.0}
      {macros west {} {u_stokes 3}}
    }
  }
  b {
    # Corner-turn rows opposite the coefficient macros, and one pair of corner-turn columns of their own
    set fp_min_core_height 0.0
    set fp_columns {
      {logic {u_ingest u_row_fft_x u_row_fft_y}}
      {macros east {u_corner_turn_x 2} {u_corner_turn_y 2}}
      {channel 8.0}
      {macros west {u_corner_turn_x 3} {u_corner_turn_y 3}}
      {macros east {u_correction 0} {u_corner_turn_y 0}}
      {channel 8.0}
      {macros west {u_corner_turn_x 0} {u_correction 1}}
      {macros east {u_correction 2} {u_corner_turn_y 1}}
      {channel 8.0}
      {macros west {u_corner_turn_x 1} {u_correction 3}}
      {macros east {u_stokes 2} {}}
      {channel 1.0}
      {macros east {} {u_stokes 0}}
      {channel 10.0}
      {macros west {u_stokes 1} {}}
      {channel 1.0}
      {macros west {} {u_stokes 3}}
      {logic {u_image_out u_axil_regs u_frame_control}}
    }
  }
  pinwheels {
    # Floorplan a on the derivative's outline, with the width it gains shared by logic columns in both pinwheels
    set fp_min_core_height 0.0
    set fp_columns {
      {macros east {u_corner_turn_x 0} {u_corner_turn_y 0}}
      {channel 5.0}
      {macros west {u_corner_turn_x 1} {u_corner_turn_y 1}}
      {macros east {u_corner_turn_x 2} {u_corner_turn_y 2}}
      {channel 5.0}
      {macros west {u_corner_turn_x 3} {u_corner_turn_y 3}}
      {macros east {} {u_correction 2}}
      {channel 1.0}
      {macros east {u_correction 0} {}}
      {logic {u_correction}}
      {macros west {} {u_correction 1}}
      {channel 1.0}
      {macros west {u_correction 3} {}}
      {macros east {u_stokes 2} {}}
      {channel 1.0}
      {macros east {} {u_stokes 0}}
      {logic {u_stokes}}
      {macros west {u_stokes 1} {}}
      {channel 1.0}
      {macros west {} {u_stokes 3}}
    }
  }
  stacks {
    # Two-high columns of the 84 um macros on the derivative's outline, which leave full-height logic columns
    # between the macro kinds. Each unit's two columns face each other across its own logic.
    set fp_min_core_height 170.0
    set fp_columns {
      {macros east {u_corner_turn_x 0} {u_corner_turn_y 0}}
      {channel 5.0}
      {macros west {u_corner_turn_x 1} {u_corner_turn_y 1}}
      {macros east {u_corner_turn_x 2} {u_corner_turn_y 2}}
      {channel 5.0}
      {macros west {u_corner_turn_x 3} {u_corner_turn_y 3}}
      {logic {u_col_fft_x u_col_fft_y u_axil_regs u_frame_control u_clock_reset}}
      {macros east {u_correction 0} {u_correction 2}}
      {logic {u_correction}}
      {macros west {u_correction 1} {u_correction 3}}
      {macros east {u_stokes 0} {u_stokes 2}}
      {logic {u_stokes}}
      {macros west {u_stokes 1} {u_stokes 3}}
      {logic {u_image_out}}
    }
  }
  default {
    error "floorplan: no outline $fp_variant"
  }
}

# Free south edge that a column outline keeps either side of the clock pin, for its buffers and the clock entry
# fence east of it, and the least free stretch of the north edge that takes the north pins
set fp_clock_room_west 2.0
set fp_clock_room_east 12.0
set fp_north_min_span 20.0
