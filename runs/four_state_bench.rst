Four-state run of the testbench
===============================

The testbench passes its 12 plusargs sets in the two-state simulator at both sizes. Run in the four-state
simulator, 10 of the 12 fail at L = 1 and at L = 2, each because the CLIP bit of ERROR reads X. The
``registers`` and ``core_reset`` sets pass. This record traces the unknown to its source and explains why it is
an artefact of four-state arithmetic and not a fault of the design or the bench. No RTL or bench file was changed.

How it was run
--------------

You run the sets with ``make bench-four-state LANES=1`` (or 2), which calls ``tests/four_state_bench.py`` with
the simulator command of ``tools/tools.mk`` (see ``tools/README.rst``, section Four-state bench). The script builds
a copy of the bench at the chosen size, includes the probe ``tests/four_state_probe.svh`` and reports each set.
The probe prints these lines:

- ``XFRAME``: a frame taken while the active coefficient set has never been written.
- ``XPROBE``: a valid pair whose clip flag is unknown, with the largest component that any coefficients could give
  it.
- ``XFLAG``: a change of the CLIP sticky bit between unknown and known.

The runs for this record used ``FOUR_STATE_FOLDER=build/xclip/runner``. Two more checks were made. The first
started the coefficient macro model from random contents and kept the rest in four states (``build/xclip/random_macros``,
seed 1). The second was a scratch copy of the bench, not committed, that filled both macros of set 0 with the byte
0x80 before the release, so that every coefficient is -2 - 2j, the largest magnitude (``build/xclip/l1`` and ``l2``,
set ``paced`` only).

Results
-------

The same 10 sets fail at L = 1 and L = 2, and every failure is a read of ERROR with CLIP unknown.

======================  ===============================  ==========================  ======================
Set                     Four states, first error         Macros from random start    Set 0 filled with 0x80
======================  ===============================  ==========================  ======================
workload                FAIL, ERROR reads ``0000000X``   pass                        not run
paced                   FAIL, ERROR reads ``0000000X``   pass                        pass
gaps                    FAIL, ERROR reads ``0000000X``   pass                        not run
sync                    FAIL, ERROR reads ``0000000X``   pass                        not run
tlast                   FAIL, ERROR reads ``0000003X``   pass                        not run
stall                   FAIL, ERROR reads ``0000000X``   pass                        not run
registers               pass                             pass                        not run
coef                    FAIL, ERROR reads ``0000000X``   pass                        not run
mask                    FAIL, ERROR reads ``0000000X``   pass                        not run
saturation              FAIL, "CLIP set with set c"      pass                        not run
core_reset              pass                             pass                        not run
reset                   FAIL, ERROR reads ``0000000X``   pass                        not run
======================  ===============================  ==========================  ======================

The ``registers`` set ends at cycle 556, before the first frame reaches the correction. The ``core_reset`` set
clears ERROR after it loads its first set. The probe's lines for the ``paced`` set at L = 1 follow. Up to the error
they are the same in the other failing sets except ``reset``::

    XFRAME cycle 14: frame taken with set 0 never written (enable 0)
    XPROBE cycle 1163: clip unknown at pair 0, active set 0, reachable |component| 4248
    XFLAG cycle 1165: CLIP unknown
    ERROR cycle 24940 paced: read 0014 = 0000000X, expected 00000000 (mask ffffffff)
    XSUMMARY 1024 cycles with the clip unknown, 0 of them with unknown samples, 0 where a clip was reachable, largest reachable |component| 4248

At L = 2 the summary gives 512 cycles and the same bound of 4248, with the flag unknown from cycle 653. In the
``saturation`` set the flag stays unknown from cycle 1165 through the 517-frame integration with set c, which
gives the error at cycle 543,936. It becomes 1 at cycle 545,101, when frame 3 clips with set d. In the ``reset``
set the spell that reaches the failing read starts at cycle 15,299 at L = 1 (9,155 at L = 2), behind the release
frame of one of its block resets, and no pair in it could clip.

Where the unknown enters
------------------------

The bench offers frame 0 (random full scale) at the release so that it can time the first beat at E10. The
frame is taken at cycle 14 while ENABLE is 0 and ACTIVE_SET is 0. The specification allows the first beat at
E10 (section Release sequence) and accepts frames while the slice is disabled (section Framing and sync). Such a
frame still passes the correction, and only the Stokes unit drops it (section Units and pipeline). Set 0 has not
been written at that point, because the bench loads its first vectors into the shadow set 1 and then swaps. A
cycle-by-cycle trace of the ``paced`` set at L = 1 gives this chain (core_clk 0.714 ns, so cycle 1165 is at
831.463 ns):

=====  ===============================================  =================================================
Cycle  Signal (in ``dut.u_correction`` unless named)    Value
=====  ===============================================  =================================================
1159   ``mem_ce``, ``mem_we``, ``mem_addr[0]``          0001, 0000, 00: read of word 0 of ``u_ram_s0_p0``
1159   ``u_ram_s0_p0.u_macro.mem[0]``                   all X, with no write into set 0 before it
1160   ``mem_rdata[0]``, ``read_word``                  all X (``step_macro[2]`` = 00)
1161   ``g_lane[0].coef_re[0]``, ``data_re[0]``         X, and fe7c (known)
1162   ``g_lane[0].common[0]``                          X
1163   ``part_re[0]``, ``total[0]``, ``high``, ``low``  X
1163   ``lane_clip``, ``step_valid[5]``                 xxxx, 1 (pair 0)
1164   ``clipped``                                      X
1165   ``u_frame_control.err_flags``                    00x000 (CLIP)
=====  ===============================================  =================================================

CLIP is sticky (``err_flags <= (err_flags & ~err_clear) | err_events``), so it stays X until a write of 1 to
CLIP, a reset by ``rst_n`` or a real clip sets it.

Classification
--------------

This is four-state pessimism. The unknown is the power-up content of set 0, but the value that silicon latches
into CLIP does not depend on it:

- The samples of every pair with an unknown clip are known. The probe found no pair with unknown samples in
  any failing set.
- A coefficient is 8 bits signed, so its real and imaginary parts are at most 128 in magnitude. A pair with
  ``|xr| + |xi| + |yr| + |yi| = S`` can then reach at most ``(128 S + 32) / 64`` in any component. For frame 0 this
  is 4,248 at most, far below the clip limit of 32,767. The products in ``correction`` are wide enough that
  they never wrap, so no content of the macro can clip this frame.
- The simulator makes a product with any unknown operand bit wholly unknown. The comparisons ``scaled > 32767``
  and ``scaled < -32768`` are then unknown, although they are false for every value.

The other runs agree with this. With random macro contents all 12 sets pass at both sizes. With set 0 filled
with the largest coefficients, ``paced`` passes at both sizes and the probe finds no unknown clip.

The bench is not at fault. It drives no unknown input, its read of the unwritten set is one that the
specification allows, and its expectation (CLIP = 0) is what silicon gives for every content of the macro. The
design does not latch stale data here either, because the latched value is 0 for every content.

What is left open
-----------------

- A frame loud enough to clip can set CLIP in silicon from the power-up content of an unwritten set. This also
  happens while the slice is disabled, because every frame passes the correction. Pool frames 3 and 7 can
  reach 65,536 and 61,440. The ``reset`` set does this once. Its first integrations run on the unwritten set 0
  with ENABLE set, and five pairs at L = 1 (cycles 11,288 to 11,352) and four at L = 2 (5,912 to 5,973) had a
  reachable component of up to 61,440. The next ``rst_n`` clears ERROR (cycle 12,011 and 6,379) before the bench
  reads it, so the bench never observes this. The specification (section Correction) says that a clip sets
  CLIP. It does not tell you to clear ERROR after the first coefficient load, nor say that a dropped frame can
  set CLIP. Whether to document this or to count only accumulated frames is left to the specification. The
  RTL was not changed.
- The four-state bench still fails 10 of 12 sets. ``make bench-four-state`` exits 1 and is not part of
  ``make ci``. To make it pass, the bench would have to clear CLIP after its first coefficient load, or accept an
  unknown CLIP until then. Neither was done, because the bench's expectation is correct.
- Only seed 1 of the random start was run. The filled set was run on ``paced`` alone, and no gate-level netlist
  was simulated.

ECO 1
-----

ECO 1 gates the clip of each pair with its frame's tag, so that only frames with accum set and void clear
report a clip (the specification, section Correction). The same script ran on the patched design,
``python3 tests/four_state_bench.py --probe --design eco/design.json`` at L = 1 and L = 2, with the command of
``tools/tools.mk`` (``make eco1-four-state``). All 12 sets pass at both sizes.

======================  ================  ================
Set                     L = 1             L = 2
======================  ================  ================
workload                pass, 0.7 s       pass, 0.5 s
paced                   pass, 0.7 s       pass, 0.4 s
gaps                    pass, 0.7 s       pass, 0.8 s
sync                    pass, 0.4 s       pass, 1.1 s
tlast                   pass, 0.6 s       pass, 0.5 s
stall                   pass, 0.5 s       pass, 0.4 s
registers               pass, 0.2 s       pass, 0.1 s
coef                    pass, 0.4 s       pass, 0.4 s
mask                    pass, 0.5 s       pass, 0.4 s
saturation              pass, 5.5 s       pass, 4.9 s
core_reset              pass, 0.4 s       pass, 0.7 s
reset                   pass, 0.5 s       pass, 0.4 s
======================  ================  ================

The probe still finds the clip unknown in the first frame after reset (1,024 cycles at L = 1, 512 at L = 2),
because that frame is corrected with the unwritten set 0. The frame is taken while ENABLE is 0, so its tag
masks the flag and CLIP stays known. No set but ``reset`` prints an ``XFLAG`` line.

In the ``reset`` set CLIP is still unknown for two spells at each size (cycles 2,189 to 5,487 and 8,761 to
12,011 at L = 1, 1,165 to 2,927 and 4,665 to 6,379 at L = 2). Those frames are accumulated with ENABLE set on
the never-written set 0, which the specification now names as the case in which CLIP can be set by the
macros' contents. The probe finds 5 pairs at L = 1 and 4 at L = 2 that could clip, up to 61,440. The set
passes because a block reset clears ERROR before the bench reads it, and the bench's model takes a set that
was never written not to clip. Only seed 1 was run.
