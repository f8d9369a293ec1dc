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
