First run of the own sign-off checks
====================================

The project's own checks cover the targets that the sign-off command does not measure. ``make signoff`` runs the
sign-off command and then each script in ``scripts/own_checks.mk``, and fails when either fails. Each script
prints its progress and ends with a PASS or FAIL line.

The checks were first run on a routed and filled trial layout of the current netlist at ``LANES`` = 1 (14,620
scan flops, 107,946 cells), taken from a back-end working folder before the flow's own ``final`` stage existed.
The scan and reset checks were also run on a placed layout of the same netlist (18,621 scan flops).

Results on the routed trial layout
----------------------------------

=====================  ========================================================================  =======
Script                 Figure                                                                    Result
=====================  ========================================================================  =======
``scan_shift``         16 chains of 913 to 914 flops, 256 bits compared on each, no mismatch     PASS
``reset_unknowns``     no control output unknown in 89 cycles from power-up and a second reset   PASS
``clock_latency``      core_clk 372.1 ps and 28.5 ps skew, ctrl_clk 440.4 ps at SS              PASS
``clock_slew``         16 pins over 45 ps at SS, the worst 59.1 ps at the divider's clock pin    FAIL
``clock_trunk``        12 of 169 trunk nets with wires off M5 and M6, up to 17.6 um on M2        FAIL
``unaged_hold``        worst 27.4 ps at SS and 8.3 ps at FF, in every mode                       PASS
``slvt_share``         no SLVT cell                                                              PASS
``outline``            die 307.75 x 172.26 um, 1.79:1, starting utilization 63.0%               FAIL
``bump_sources``       the configuration has no ``[power]`` sources yet                          FAIL
=====================  ========================================================================  =======

The clock report at each corner, from sink arrivals without derates or uncertainty::

    clock_latency: corner clock     sinks macros  earliest    latest    skew
    clock_latency: SS     core_clk  14107     16     343.6     372.1    28.5
    clock_latency: SS     ctrl_clk    532      0     430.7     440.4     9.7
    clock_latency: TT     core_clk  14107     16     254.6     277.4    22.8
    clock_latency: FF     core_clk  14107     16     202.2     224.5    22.3
    clock_latency: FF     ctrl_clk    532      0     243.2     250.4     7.2

The divider register (``u_clock_reset.divider``) is taken out of the core_clk sinks, because it generates
ctrl_clk and sits at the root (101.9 ps at SS). Counted as a sink it gives 270 ps of skew, and no tree could
meet both caps, since delaying it to the other sinks would put ctrl_clk over 600 ps.

The slew misses are the divider's clock pin (59.1 ps at SS, 54.2 ps at TT, 51.9 ps at FF), and at SS the clock
port and 14 buffer pins from 46.4 to 47.0 ps, among them the clock buffers of the four ``u_corner_turn_x``
macros and the leaf buffers ``clkbuf_leaf_99`` to ``106``. The longest trunk wires off M5 and M6 are on
``clknet_7_45__f_core_clk`` (17.57 um on M2), ``clknet_7_54__f_core_clk`` (11.14 um on M7) and
``clknet_8_6__f_core_clk`` (7.74 um on M7). The trunk carries 6,398 um on M5 and M6 against 303 um on other
layers. A wire of up to 1 um off those layers counts as part of a via stack. With 0.3 um in its place, 49 more
nets fail on such jogs.

The outline misses 2:1 because the core keeps its least height of 170 um while the cell area fell, so the width
shrank to 305.6 um. Unaged hold was timed with the grade script at ``GRADE_AGED`` = 0, in func, shift and
capture.

Faults that each check was seen to catch
----------------------------------------

Each script was run once on a deliberately bad input and exited 1. You can repeat these with the commands below.

=====================  ==================================================================================
Script                 Bad input and what it printed
=====================  ==================================================================================
``scan_shift``         ``--selftest`` bypasses one flop of chain 0 in a copy of the netlist:
                       ``chain 0, 1164 flops, 256 bits compared, 126 mismatches``
``reset_unknowns``     ``--selftest`` drops the reset gate of ``s_axil_bvalid`` in a copy of the RTL:
                       ``control outputs unknown in 6 of 89 cycles``
``clock_latency``      the placed layout, before the tree: ``core_clk insertion 47125.3 ps at SS``
``clock_slew``         the routed trial layout above
``clock_trunk``        the routed trial layout above
``unaged_hold``        the placed layout, before the tree and hold repair:
                       ``hold misses by 50551.3 ps in func at SS (38721 endpoints)``
``slvt_share``         the placed DEF with every LVT cell renamed to SLVT: ``SLVT is 100.0%``
``outline``            the routed trial layout above
``bump_sources``       the sign-off configuration as it stands
=====================  ==================================================================================

For example::

    python3 scripts/scan_shift.py --def build/efi_slice/place/efi_slice.def --selftest
    python3 scripts/reset_unknowns.py --simulator "SIMULATOR {files} {top}" --selftest
    python3 scripts/clock_latency.py --def build/efi_slice/place/efi_slice.def
    sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/efi_slice/place/efi_slice.def > /tmp/slvt.def
    python3 scripts/slvt_share.py --def /tmp/slvt.def

The simulator command for the reset check is ``FOUR_STATE_SIM`` in the tool make include.

What was not checked
--------------------

The checks have not yet run on the flow's own ``final`` stage, nor inside ``make signoff``. Static IR drop is
left to the sign-off command, which feeds each rail at its bump pads once the configuration lists them as
``[power]`` sources. ``bump_sources.py`` writes those lines from the final layout and fails while the
configuration's sources differ from the pads.
