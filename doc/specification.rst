E-field imaging slice specification
===================================

The slice turns one sub-band of a 256-element dual-polarization array into
full-Stokes sky images. Antenna samples on a 16 x 16 lattice are padded to a
32 x 32 aperture grid, transformed in two dimensions for each polarization,
corrected for polarization leakage pixel by pixel, and squared into the four
Stokes parameters. These are accumulated over an integration of 3 to 65,535
frames and sent out as a 32 x 32 image while the next integration accumulates.

The block is one flat level, ``efi_slice``, on ASAP7 at 1.4 GHz (714 ps),
closed under the 15-year long-life grade. The ports and registers are specified
in the interface specification. The bit-exact reference is ``model/efi_model.py``.

Throughput and sizing
---------------------

The parameter ``LANES`` (L) is the number of pixels per cycle through every
transform and the Stokes path. It is 1 or 2, and every unit works at both. A
frame holds 2 x 1024 grid points, so one frame takes 1024 / L cycles.

========================= ============== ==============
Figure                    L = 2          L = 1
========================= ============== ==============
Cycles per frame          512            1024
Frame rate at 714 ps      2.73 M/s       1.37 M/s
Sample beats per cycle    1/8            1/16
Image beats per frame     2              1
Dump of one image         1024 cycles    1024 cycles
========================= ============== ==============

An image holds 1024 pixels and is sent at one pixel a beat, so the dump takes
1024 cycles plus a few cycles of read and port latency. An integration of two
frames lasts only 1024 cycles at L = 2, which is why the shortest integration
is 3 frames.

The value of L is set by the trial synthesis, to come nearest 85,000 placed
cells. The trial placed 132,719 cells at L = 2 and 90,407 at L = 1, so the slice
is built at L = 1. It then sustains one frame every 1,024 cycles.

Units and pipeline
------------------

====================== ========= =========================================================
Unit                   Clock     Function
====================== ========= =========================================================
``clock_reset``        core      clock divider, clock multiplexer, reset synchronizers, core reset sequence
``axil_regs``          ctrl      AXI4-Lite slave and register file
``ingest``             core      sample port, flag mask, row-pair staging
``row_fft`` (x2)       core      32-point row transforms, X and Y
``corner_turn`` (x2)   core      double-buffered corner-turn, 4 x 256x64 macros each
``col_fft`` (x2)       core      32-point column transforms, X and Y
``correction``         core      2 x 2 leakage matrix per pixel, 4 x 256x128 macros
``stokes``             core      Stokes products and accumulation, 4 x 256x256 macros
``image_out``          core      image dump on the image stream
``frame_control``      core      frame count, sync check, frame tags, status
====================== ========= =========================================================

Every frame carries a five-bit tag from ingest to the plane write. The tag is
decided when the frame starts and tells each unit what to do with the frame.

===== ======== ============================================================
Bit   Name     Meaning
===== ======== ============================================================
0     accum    the frame is accumulated; otherwise it is dropped at the Stokes unit
1     first    first frame of an integration: written without adding
2     last     last frame of an integration: the plane sets swap after it
3     void     malformed frame: adds nothing (a void first frame writes zeros)
4     swap     the pending coefficient swap is taken before this frame
===== ======== ============================================================

The transforms run free on a 32-cycle slot counter. A block of 32 points
enters in 32 consecutive cycles starting at a slot boundary, and leaves at a
fixed latency in bit-reversed order. X and Y units run in lockstep.

Ingest
~~~~~~

Sample beats arrive in lattice order, row-major, four antennas a beat. A frame
is 64 beats. Antenna ``a`` (0 to 255) sits at lattice row ``a / 16`` and column
``a mod 16``, in beat ``a / 4``, bits ``[16j+15:16j]`` with ``j = a mod 4``:

========== =========================
Bits       Field (4-bit signed)
========== =========================
[3:0]      X real
[7:4]      X imaginary
[11:8]     Y real
[15:12]    Y imaginary
========== =========================

Ingest zeroes every antenna whose working mask bit is set, stages two lattice
rows, and presents grid rows 2q and 2q+1 together (row pair q), one point a
cycle each, with points 16 to 31 of every row and rows 16 to 31 set to zero.
Row pairs are presented in the order q = 0, 8, 1, 9, ..., 7, 15, so a zero pair
follows every data pair. A data pair needs 8 beats and the two pairs take 64
cycles, so a source that offers one beat every 8 cycles keeps the full rate.
At L = 1 the single lane takes the two rows of a pair in consecutive blocks.

A frame starts when beat 0 is accepted. Beat 0 is the first beat after reset or
after a beat with ``tlast``. A frame whose ``tlast`` comes on beat k < 63 is
padded with zeros. A frame without ``tlast`` on beat 63 has its further beats
accepted and discarded up to and including the beat with ``tlast``. Either frame
is counted and carried on marked void, so that the frame count, the sync check
and the integration position are unaffected.

The working mask is loaded from the eight mask registers at the first frame
start after a mask commit. The frame that starts in that cycle uses the new
mask, and the mask never changes inside a frame.

Transforms
~~~~~~~~~~

Each transform is a 32-point radix-2\ :sup:`2` single-delay-feedback pipeline,
decimation in frequency. All arithmetic is two's complement, ``>>>`` is an
arithmetic shift, and every twiddle multiply rounds half up once at its output.

The twiddle table holds ``W[e] = (wr, wi)`` for e = 0 to 31 as 10-bit signed
constants, ``wr = floor(256 cos(2 pi e / 32) + 0.5)`` and
``wi = floor(-256 sin(2 pi e / 32) + 0.5)``. Multiplying ``(ar, ai)`` by ``W[e]``
gives ``re = (ar wr - ai wi + 128) >>> 8`` and ``im = (ar wi + ai wr + 128) >>> 8``.

With the input ``x[0..31]`` in natural order, the stages are:

#. Span 16: ``y[n] = x[n] + x[n+16]`` and ``y[n+16] = x[n] - x[n+16]``, n = 0 to 15.
#. Span 8: in each half (offset ``o = 0`` or 16), ``a = y[o+n]``, ``b = y[o+n+8]``,
   n = 0 to 7. In the upper half b is first multiplied by -j, that is
   ``(br, bi)`` becomes ``(bi, -br)``. Then ``z[o+n] = a + b`` and ``z[o+n+8] = a - b``.
#. Twiddle: position ``p = 16 k1 + 8 k2 + n3`` is multiplied by ``W[n3 (k1 + 2 k2)]``.
#. Span 4: in each block of 8, ``u[o+n] = z[o+n] + z[o+n+4]`` and
   ``u[o+n+4] = z[o+n] - z[o+n+4]``, n = 0 to 3.
#. Span 2: in each block of 4 (index m = 0 to 7), ``a = u[o+n]``, ``b = u[o+n+2]``,
   n = 0 or 1. In odd blocks b is first multiplied by -j. Then ``v[o+n] = a + b``
   and ``v[o+n+2] = a - b``.
#. Twiddle: position p with ``c = p & 1``, ``k1 = (p >> 2) & 1``,
   ``k2 = (p >> 1) & 1`` is multiplied by ``W[4 c (k1 + 2 k2)]``.
#. Span 1: ``w[p] = v[p] + v[p+1]`` and ``w[p+1] = v[p] - v[p+1]`` for even p.

Output position s holds frequency bin ``bitrev5(s)``, and positions leave in
order s = 0 to 31.

The row transform multiplies each 4-bit sample by 4 at its input and keeps 12 +
12 bits. The column transform takes these as they are and keeps 16 + 16 bits.
Neither can overflow. Only 16 of the 32 inputs of a row or column are nonzero,
so the first stage does not grow the magnitude, and the four other stages at
most double it. The row output is therefore at most
``16 x 4 x 8 x sqrt(2) = 724`` in magnitude, plus a few units of rounding, within
the 12-bit range of 2,047. The column output is at most ``16 x 1027 = 16,432``,
within the 16-bit range of 32,767.

Corner-turn
~~~~~~~~~~~

Each polarization has two buffers of two 256x64 macros. The row side fills one
buffer while the column side reads the other, and the roles swap at a frame
boundary once both sides are done. A word holds the two pixels of one column
``u`` from grid rows 2q and 2q+1, which the two row lanes emit in the same cycle.
The macro is ``u mod 2`` and the word address is ``(u / 2) x 16 + q``.

======== ===============================
Bits     Field
======== ===============================
[11:0]   row 2q, real
[23:12]  row 2q, imaginary
[35:24]  row 2q+1, real
[47:36]  row 2q+1, imaginary
[63:48]  zero
======== ===============================

Only the data pairs (q = 0 to 7) are written and read. The column side feeds
zeros for grid rows 16 to 31, so the reads of a frame take the first 16 cycles of
each 32-cycle column block. At L = 1 the output of an even row is staged in
flip-flops until the odd row supplies the other half of each word, because the
macros have no write mask.

The column side starts a frame at the first column slot after the frame's last
row block, because only then is the void bit of its tag known. The column slot
runs 15 cycles after the row slot, which with the row latency of 41 cycles keeps
the buffer turnaround within the frame period at L = 2. A new frame may start
only when the last read of its buffer's previous frame is certain to come before
the new frame's first write (from column pair 14, row 14 at L = 2, and column 29,
row 14 at L = 1), because a write must neither meet an unread word nor share a
cycle with a read of the same macro.

Pixels and the pair index
~~~~~~~~~~~~~~~~~~~~~~~~~

The column transform of column u gives bin v. Image pixel ``(v, u)`` has the
raster index ``n = 32 v + u``. At L = 2 the column lanes take columns 2p and
2p+1 together, p = 0 to 15, and each block emits positions s = 0 to 31 with
``v = bitrev5(s)``. The pair index ``i = 32 p + s`` is the arrival order within a
frame, and the pair holds pixel ``u = 2p`` in its low half and ``u = 2p + 1`` in
its high half. At L = 1 one lane takes the columns in order, and pixel (u, v)
keeps the same pair index with half ``u mod 2``.

The coefficient and plane macros of a set are split by the parity of the pair
index: pair i is in macro ``i mod 2`` at word address ``i / 2``.

Correction
~~~~~~~~~~

The correction forms ``X' = Jxx X + Jxy Y`` and ``Y' = Jyx X + Jyy Y`` for each
pixel. Each coefficient is 8 + 8 bits, two's complement, with 6 fraction bits
(64 is 1.0). A complex product is ``re = Jr Xr - Ji Xi``, ``im = Jr Xi + Ji Xr``.
Each component of the sum is rounded, ``(x + 32) >>> 6``, and clipped to 16 bits.
A clip in an accumulated frame sets the CLIP error bit.

A coefficient word (256x128) holds one pair:

========== ========================================
Bits       Field
========== ========================================
[63:0]     low pixel (u even)
[127:64]   high pixel (u odd)
========== ========================================

and each 64-bit pixel field holds ``Jxx [15:0]``, ``Jxy [31:16]``, ``Jyx [47:32]``
and ``Jyy [63:48]``, each coefficient with its real part in the low byte.

The active set is two macros and the shadow set the other two. The shadow set
is written from AXI4-Lite. A swap request makes the shadow set active at the
next integration start, for the whole of that integration. While the slice is
not accumulating the swap is taken at once. The slice counts as not
accumulating only when it is disabled or waiting for a sync, and no accumulated
frame remains between ingest and the plane write. A frame accepted before the
slice was disabled is therefore still corrected with the coefficients of its own
integration.

Only a frame that the Stokes unit adds to an image reports a clip, that is a
frame whose tag has accum set and void clear. The clip of a pair is gated with
its frame's tag before it is registered, so CLIP is set one core cycle after the
correction passes the clipped pair on, as before. Every frame is corrected, but a
frame that is dropped (taken while the slice is disabled or waiting for a sync)
or void sets no CLIP (a void frame still sets SHORT_FRAME or LONG_FRAME). A frame
of an integration that is later discarded, by
a realigning sync or by clearing ENABLE, has been accumulated by the time the
discard is decided, and a clip in it sets CLIP.

The coefficient macros are not cleared by reset. Frames taken while ENABLE is
clear are dropped, so the macros' power-up contents never set CLIP. If the slice is enabled with a set that was
never loaded, the accumulated frames are corrected with whatever the macros
hold, the image is meaningless, and a clip in any of those frames sets CLIP.
Load a set and swap it in before you set ENABLE.

Release 1.0 sets CLIP for a clip in a dropped or void frame too, so that after
reset its ERROR register must be cleared once the first set has been swapped in.

Stokes accumulation
~~~~~~~~~~~~~~~~~~~

With ``X' = (xr, xi)`` and ``Y' = (yr, yi)``, the Stokes unit forms eight real
products per pixel and

==== =====================================
I    xr xr + xi xi + yr yr + yi yi
Q    xr xr + xi xi - yr yr - yi yi
U    2 (xr yr + xi yi)
V    2 (xi yr - xr yi)
==== =====================================

Each is scaled to 24 bits as ``(value + 512) >>> 10``. The largest scaled value
is 2\ :sup:`22`, so a 32-bit accumulator takes at least 512 frames of full-scale
input before it saturates. The accumulators saturate at -2\ :sup:`31` and
2\ :sup:`31` - 1. A sum that reaches a limit exactly is kept and sets nothing,
and a sum beyond a limit is held at it and sets the sticky SATURATION error bit.

The first frame of an integration writes its values without reading the old
ones, so the planes need no clearing. A void frame adds nothing, and a void
first frame writes zeros. A frame that is not accumulated touches nothing.

A plane word (256x256) holds the pair, low pixel in ``[127:0]``. A pixel is
``{V, U, Q, I}`` with I in the low 32 bits. A plane set is two macros, split by
pair parity, so that each macro alternates a read cycle and a write cycle:

======= ================================================
Cycle   Action
======= ================================================
t       read address presented to macro A
t+1     read data captured beside macro A
t+2     sums captured, saturated, first-frame select applied
t+3     sums written to macro A in its write slot
======= ================================================

A pair whose arrival cycle has the other parity, after a gap of an odd number of
cycles, is delayed by one cycle in a pair-wide register, so that every read
falls in its macro's read slot whatever the gaps. At L = 2 a word is read again
only one frame later, and at L = 1 its second pixel comes 32 cycles after the
first, so the loop has no read-after-write hazard. At L = 1 the first frame
still reads the word and replaces only the half that it updates, because the
macros have no write mask.

Image output
~~~~~~~~~~~~

When the last frame of an integration has been written and no dump is in
progress, the plane sets swap and the finished set is sent in raster order, one
pixel a beat. If an integration ends while the previous dump is still in
progress, no swap takes place, the next integration overwrites the set that just
finished, OVERRUN is set and DROP_COUNT increments. The dump in progress always
completes intact.

At the full input rate the receiver may hold ``tready`` low for a total of
``N x 512 - 1040`` cycles during each image at L = 2 (``N x 1024 - 1040`` at
L = 1) without an overrun, where N is the integration length.

Framing and sync
----------------

``frame_control`` counts the frames of each integration. ``sync_in`` is a pulse
of at least one core cycle. A rising edge of ``sync_in`` marks frame n when it is
sampled after the start of frame n-1 and no later than the cycle in which frame
n starts. The sync port register and the sample port register have the same
delay, so the two are compared in the same cycle.

=================================== =======================================================
Event at a frame start              Outcome
=================================== =======================================================
marked, count would be 0            normal integration start
marked, count would not be 0        LOSS_OF_SYNC set; the unfinished integration is discarded (no swap, no image); a new integration starts at count 0 in the same plane set, and a pending coefficient swap is taken there
not marked, count wraps to 0        LOSS_OF_SYNC set; the integration starts on the slice's own count
not marked, count not 0             normal
=================================== =======================================================

After ENABLE is set, and after any reset, the slice drops frames until the first
frame marked by a sync, so that every integration starts aligned. A sync edge
while the core is in reset is lost. A ``sync_in`` still high when the core leaves
reset counts as a rising edge in its first cycle (E9 after ``rst_n``). Clearing
ENABLE in mid-integration discards that integration. Frames that arrive while
the slice is disabled are accepted at full rate and dropped. The integration
length is read at each count-0 frame and holds for that integration.

Clocks, resets and modes
------------------------

``core_clk`` enters at the middle of the south edge. ``ctrl_clk`` is core_clk
divided by two in ``clock_reset``. The divider register drives a clock buffer
cell, on whose output the generated clock is defined, and a clock multiplexer
then passes core_clk instead when ``test_mode`` is 1. The two clocks are
synchronous. A path between them is timed as one core cycle, and a level that
crosses from core to ctrl is held for at least two core cycles. Every command
from ctrl to core is a level held for one ctrl cycle, and its effect in the core
domain is the same whether it is seen once or twice.

Release sequence
~~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released synchronously to the core
clock root, with an input budget and timed recovery and removal. The divider
keeps toggling through reset, because all other registers use synchronous reset
and need clock edges. E0 is the core edge at which the core reset synchronizer
first samples ``rst_n`` high. The divider finds the release from the second
stage of that synchronizer and a copy of it one edge later, because the first
stage of a synchronizer feeds nothing but the second.

======== ================================================================
Edge     Event
======== ================================================================
E2       divider register loaded with 0 (phase set)
E3       first ctrl_clk rising edge after the release
E7       first ctrl edge at which the ctrl domain leaves reset
E9       first core edge at which the core domain leaves reset
E9       earliest AXI4-Lite handshake (ctrl edge)
E10      earliest sample beat accepted on ``s_axis``
======== ================================================================

Every slice therefore leaves reset on the same core edge, and ctrl_clk has the
same phase in every slice. The ctrl domain leaves reset first, so the core never
reads configuration that is still in reset. The handshake outputs of every port
fall in the same instant reset is asserted: each is a register gated by the
second stage of its domain's reset synchronizer, which ``rst_n`` sets
asynchronously. ``rst_n`` reaches no other register or gate.

``rst_n`` must stay low for at least 2 core cycles.

Sample beats are accepted from E10 on. Until ENABLE is set, their frames are
dropped at the Stokes unit and set no CLIP, although the coefficient macros
still hold their power-up contents (see Correction).

Core reset
~~~~~~~~~~

Writing CMD.CORE_RESET resets the core domain alone. It clears the data path and
the frame state and keeps the configuration. The request is latched and
CORE_RESET_BUSY is set at once, and ``s_axis_tready`` falls. If an image is open,
the beat held on the image stream completes and one abort beat follows
(``tlast`` = 1, ``tuser[1]`` = 1, data zero), unless the held beat was already
the last of the image. The core reset is then applied for exactly 16 core
cycles, and CORE_RESET_BUSY clears when it has been released. The minimum length
of a core reset is therefore defined by CORE_RESET_BUSY: wait until it reads 0
before you access the slice again. If the image receiver never takes the held
beat, the core reset waits for it, and only ``rst_n`` can end the wait.

================================= ====================================================
Cleared by a core reset           Kept
================================= ====================================================
ingest staging, transforms        all registers in the ctrl domain
corner-turn and plane-set state   active coefficient set, macro contents
frame count, sync state, tags     working flag mask
image_out state                   error bits and counters
================================= ====================================================

While CORE_RESET_BUSY is set, coefficient writes complete with SLVERR, and a
second CMD.CORE_RESET does nothing.

Modes
~~~~~

=========== =========== ========= =====================================================
Mode        test_mode   scan_en   Clocks
=========== =========== ========= =====================================================
``func``    0           0         core_clk 714 ps, ctrl_clk 1,428 ps (divided)
``shift``   1           1         one scan clock at 10 ns, the ctrl domain on core_clk
``capture`` 1           0         one clock at 10 ns, the ctrl domain on core_clk
=========== =========== ========= =====================================================

Every flip-flop outside the reset synchronizers is scanned, in 16 chains
stitched by location. Clock gates are kit ICG cells behind a wrapper, with their
test enable on ``scan_en``. In capture the ctrl domain is clocked by core_clk
through the multiplexer, earlier than in ``func`` by the divider's clock-to-output
and the buffer, so paths between the two domains have less hold margin there
than in either of the other modes. The capture mode is therefore timed as a mode
of its own.

Memories
--------

All sixteen macros are kit macros behind wrappers (``sram_256x64``,
``sram_256x128``, ``sram_256x256``), clocked by core_clk, with one port each.
Every macro input and output is registered in a flip-flop placed beside the
macro's pin edge, so a read returns data in the capture register two cycles
after the address register is loaded. The kit's behavioural models OR new data
into old on a write, so the project's own models in ``tb/models/`` are used in
simulation.

====================== ======= ================== ===============================
Wrapper                Count   Kit macro          Use
====================== ======= ================== ===============================
``sram_256x64``        8       fakeram_256x64     corner-turn buffers
``sram_256x128``       4       fakeram_256x128    coefficient sets
``sram_256x256``       4       fakeram7_256x256   Stokes plane sets
====================== ======= ================== ===============================

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) setup is checked with a late derate of
1.05 x 1.05 on cells (1.155 on the typical-only macros) and 20 ps of
uncertainty. Of the 714 ps cycle about 600 ps is left for logic and wire after
uncertainty, clock-to-output and setup, so every multiplier is pipelined in two
or more stages and every macro pin is registered. A macro read has the least
margin: its 218 ps clock-to-output becomes 252 ps with the derate, which leaves
about 400 ps for the wire from the macro to its capture register.

Floorplan
---------

The die is 2:1 within 5% and at most 53,000 um\ :sup:`2`, at a starting
utilization of 63%. No two 84 um macros share a column, because two of them
stacked need 168 um and the core is 161 um tall. Data flows from west to east. X
is processed in the north half and Y in the south half until the correction
joins them.

The macros occupy 22,400 um\ :sup:`2` (8 x 16.72 x 42, 4 x 16.72 x 84 and
4 x 33.25 x 84 um). With about 10,200 um\ :sup:`2` of standard cells, each
flip-flop counted at the size of its scan version, the core is about
51,800 um\ :sup:`2` at 63%, which at 2:1 gives a core of 161 x 322 um. With a
halo of 1 um, the eight 84 um macros take 215.9 um of the width, and the
corner-turn macros, one high in four columns, take 74.9 um. That leaves about
31 um for every channel, so the logic fills the band between the corner-turn
rows, the channels and the 77 um of height opposite each 84 um macro.

In the table, X0 to X3, Y0 to Y3, C0 to C3 and P0 to P3 are the macros of
``u_corner_turn_x``, ``u_corner_turn_y``, ``u_correction`` and ``u_stokes`` in
the order of their instance names.

======================  =======================================================================================
Columns, west to east   Contents
======================  =======================================================================================
Corner-turn block       X0 to X3 flush north and Y0 to Y3 flush south in four columns. X0/Y0 face X1/Y1 across
                        a 5 um channel, and X2/Y2 face X3/Y3 across another. ``ingest`` and the row transforms
                        fill the band between the rows.
Coefficient pinwheel    C2 south and C0 north facing east, C1 south and C3 north facing west, C0 and C1 across
                        a 5 um channel. The X column transform runs along the north edge over C2 and C1, the
                        Y column transform along the south edge under C0 and C3, and ``correction`` lies
                        under C3 and P2.
Plane pinwheel          P2 north and P0 south facing east, P1 north and P3 south facing west, P0 and P1
                        across a logic column that takes the rest of the width (11.9 um). The accumulate loops
                        fill that column and the rows over P0 and under P1, and ``image_out`` lies over P3.
======================  =======================================================================================

Where a north and a south macro stand side by side they overlap in height by
7.1 um, so a gap of 1 um beyond the halos is kept where the pins of one face the
other. The pins of each edge lie on a stretch of that edge that no macro
touches, given here in um from the south-west corner of the die:

======= =============================================== ======================================================
Edge    Pins                                            Stretch
======= =============================================== ======================================================
West    ``s_axis_*``                                    44.3 to 117.2, between the corner-turn rows
East    ``m_axis_*``                                    86.3 to 160.2, over P3
North   ``s_axil_*``, ``sync_in``                       125.4 to 148.1, over C1 and the coefficient channel
South   ``core_clk``                                    161.92, the middle of the die, under C3
South   ``rst_n``, ``test_mode``, ``scan_en``,          149.1 to 190.9, except 2 um either side of the clock
        ``scan_in*``, ``scan_out*``
======= =============================================== ======================================================

The layout scripts derive the exact outline from the synthesized cell area. The
figures below are those of the final layout made by the flow of commit 800ddff:

============================ ===========================================
Outline                      Value
============================ ===========================================
Die                          323.84 x 162.27 um, 52,549 um\ :sup:`2`
Core                         321.68 x 160.92 um
Core offset in the die       1.08 um west, east and north, 0.27 um south
Aspect                       2.00:1 (core and die)
Starting utilization         63.0%
============================ ===========================================

The south edge keeps only one row of margin so that the clock pin's buffer
stands 0.4 um from the die edge. In the outline trials (run record "Outline
trials at 2:1") this floorplan read +1.4 ps of setup after the repair on the
global routes, against -0.5 ps for the earlier 1.79:1 floorplan of two-high
macro stacks, with the same overflow, although its plane buses were 24% longer
because the plane pin edges are spread over 141 um instead of one 24 um channel.
You can still build the earlier floorplan with ``FLOORPLAN=bands``, but it does
not meet the outline.

The clock tree runs a trunk on M5 and M6 from the south pin to the middle of the
core and branches over the columns. Insertion delay is at most 380 ps on
core_clk and 450 ps on ctrl_clk, and skew at most 60 ps, measured as sink
arrivals at each corner without derates or uncertainty. Macro clock pins are
taken from an earlier tap, at the early end of the skew window. Clock slew is at
most 45 ps at every pin of the tree.

The clock port itself is the tightest pin. Its driver and load as the
constraints model them (``BUFx2_ASAP7_75t_R`` and 5 fF) reach 45 ps at the slow
corner with about 0.4 fF more, so the port sees one small buffer
(``HB1xp67``, 0.31 fF) in the first row over a 0.42 um pin, and a second buffer
beside it drives the root.

M1 and M2 carry the cell rails. Straps on M5, M6 and M7 tie them to a mesh on M8
and M9, which carry power only and form the supply pins. Each rail is fed where
the chip's bump pads sit over the slice: 16 um pads on the rail's M9 straps on a
40 um grid. Static IR drop is at most 2% per rail, with 6, 4 and 2.5 mW for each
256x256, 256x128 and 256x64 macro.

Full-rate derivative
--------------------

The derivative ``efi_slice_l2`` is the same slice at L = 2, one frame every
512 cycles (2.73 M frames a second). Function, ports, registers, clocks, modes,
reset behaviour and every target other than the frame period and the outline
are those of Release 1.1, the CLIP fix of ECO 1 included. ``make l2-src`` builds
its source in ``build/efi_slice_l2/src`` from ``rtl/`` and ``tb/`` with the
ECO 1 patches, with the top's ``LANES`` default set to 2, and every
``make l2-STAGE`` target runs that stage of the flow on it with the settings in
``flow/settings/l2``. The figures below come from the first full pass of the
derivative (run record "Full-rate derivative, first pass").

The derivative is released as Release 2.0 under the cell name
``efi_slice_l2``, which every hand-off view carries, so that its views can
never be taken for those of Release 1.x. Its die must stay within
60,700 um\ :sup:`2`, the cells and macros at the starting utilization of 63%
with the die margin.

============================ ===============================================
Size                         Value
============================ ===============================================
Synthesized cells            94,622, with 13,150 um\ :sup:`2` of cells
Cells with scan flip-flops   14,947 um\ :sup:`2`
Placed cells                 138,499
Macros                       the 16 of Release 1.x, 22,408 um\ :sup:`2`
Die                          346.41 x 173.61 um, 60,140 um\ :sup:`2`
Core                         344.25 x 172.26 um, 2.00:1, 63.0% at the start
============================ ===============================================

The outline follows from the cell area as in Release 1.x. At 172 um the core
takes two 84 um macros in one column with 4 um between them, so the derivative
stands on two-high columns (floorplan ``stacks``). The corner-turn block is that
of floorplan a. The coefficient macros C0 over C2 face east and C1 over C3 face
west across a logic column that holds ``correction``, and the plane macros P0
over P2 and P1 over P3 face each other across the accumulate loops in the same
way. Four full-height logic columns share the rest of the width by their units'
area:

======================== ======================= ==============================================
Column, west to east     Span (um from the die)  Contents
======================== ======================= ==============================================
Corner-turn block        1.1 to 86.0             X0 to X3 north, Y0 to Y3 south, ``ingest`` and the row transforms between
Logic                    86.0 to 140.7           column transforms, registers, frame control, clock entry
Coefficient macros       140.7 to 159.4          C0 over C2, pins east
Logic                    159.4 to 193.9          ``correction``
Coefficient macros       193.9 to 212.7          C1 over C3, pins west
Plane macros             212.7 to 247.9          P0 over P2, pins east
Logic                    247.9 to 301.4          ``stokes``
Plane macros             301.4 to 336.7          P1 over P3, pins west
Logic                    336.7 to 345.3          ``image_out``
======================== ======================= ==============================================

The pin edges are those of Release 1.x. The clock pin stands at the middle of
the south edge, 173.2 um from the west edge, under the ``correction`` column.
The floorplan of Release 1.x scaled to this outline (``FLOORPLAN=pinwheels``)
was placed beside it as a trial and gave twice the coefficient bus wire.

Clock budget
~~~~~~~~~~~~

The farthest sinks lie about 344 um from the clock pin, against 324 um in
Release 1.x, so the tree of Release 1.x would reach about 396 ps. The budget
below is taken from the stages of the clock path to the latest sink of
Release 1.1 at SS, without derates, and sets what each stage of the
derivative's tree may spend. The port, pin buffer and pin driver are set by the
port's driver and load, and the stages from the root to the leaf share the
rest. The derivative's tree is built of SLVT buffers, which are faster by about
a fifth at each stage. The pin buffer stays LVT, because its input load sets the
port's slew, which stands 0.3 ps under its limit.

=================================== ============ ============ ============
Stage                               Release 1.1  Budget       Derivative
=================================== ============ ============ ============
Port wire (driver and load)         19.1         19           19.1
Pin buffer (``HB1xp67``, LVT)       28.1         28           28.1
Pin driver (``BUFx4``)              31.5         26           25.7
Root (``BUFx24``) and its wire      29.1         28           27.6
Trunk repeaters and their wire      35.2         70           69.4
Branches                            184.5        170          164.5
Leaf (buffer or macro buffer)       45.5         32           29.8
Latest sink, total                  373.1        373          364.2
=================================== ============ ============ ============

The figures are in ps, taken along the clock path to the latest sink of each
routed layout at SS without derates, as ``scripts/clock_stages.py`` reported
them on wires extracted with every via a short. The stages differ between the
two paths (one trunk repeater and five branches against three and five). On
those wires the budget left 7 ps under the 380 ps limit for the spread between
layouts. On the wires as the sign-off extracts them, with the kit's via
resistance, the latest core_clk sinks of the released layouts of Release 1.1 and
Release 2.0 read 384.4 and 375.2 ps, so the vias take about 11 ps, more than
that margin, and Release 1.1's released layout is over the limit; the layouts
that the project now builds for them, with the clock slew stage, read 379.7 and
372.8 ps. Every tree buffer that drives a branch of over 50 um is a ``BUFx24``,
and the builder aims at 30 ps of slew, because the extracted M5 branches read up
to 15 ps over its estimate. ctrl_clk keeps its 450 ps limit, and skew (60 ps)
and slew (45 ps) stand unchanged, because the top balances every slice to one
latency.

The power grid is that of Release 1.x, with the straps of M5 and M6 every
5.4 um and those of M7 to M9 every 8 um under the bump grid. At L = 2 the
datapath does twice the work a cycle, so the pitch was checked by a drop run at
placement with the workload's activity on the placed netlist and the bump-pad
feeds (``make l2-place-ir``), and by the sign-off drop check of the routed
layout, which read 1.74% on VDD and 1.80% on VSS against the 2% limit.

Drop and power recovery
-----------------------

Release 2.1 is the derivative with its static drop and its power brought down,
built so that chip integration can take it in place of Release 2.0 without a
floorplan change. ``make l2p-STAGE`` runs each stage on its source in
``build/efi_slice_l2_power/src``, which is that of Release 2.0 with one more
patch (``l2_power/rtl.patch``), and with the settings in
``flow/settings/l2_power``, read after those of ``flow/settings/l2``.

A drop-in replacement keeps these as Release 2.0 has them, and the own check
``dropin`` compares them with Release 2.0's references:

* the die, 346.41 x 173.61 um, and its core and rows;
* every pin's edge, layer and position, in the same order;
* every macro's position and orientation;
* the mean core_clk arrival at SS, TT and FF, within 10 ps of 356.1, 275.5 and
  232.9 ps, so that a chip tree balanced to Release 2.0 stays within its skew
  budget.

The die, pins and macros are compared exactly with ``doc/handoff``. The
arrivals are compared with ``doc/dropin/efi_slice_l2_clock_latency.txt``,
Release 2.0's own arrivals measured on its release layout on the wires as the
sign-off extracts them, with the kit's via resistance (``make
l2-dropin-reference``), and the check measures the replacement the same way.

The floorplan stage therefore reads the die, rows, tracks, pins and macros from
the floorplan of Release 2.0 (``flow/floorplan_reuse.tcl``) rather than sizing
them from the netlist. The start utilization is what the revision's netlist
gives in that outline, 62.8%.

Drop share
~~~~~~~~~~

The chip allows 2% of the supply, 14 mV at 0.7 V, from its bumps to any cell,
and the drop in the chip's grid and bumps adds to the drop inside the slice.
Release 2.0 took 1.74% of VDD and 1.80% of VSS inside the slice, which left the
chip 1.8 mV and 1.4 mV. The slice now takes at most 1.4% a rail, 9.8 mV, which
leaves 0.6%, 4.2 mV, to the chip, three times what Release 2.0 left on VSS.

=========================== ================ ================
Share of the 2% (14 mV)     Release 2.0      Release 2.1 limit
=========================== ================ ================
Inside the slice, VDD       12.2 mV (1.74%)  9.8 mV (1.4%)
Inside the slice, VSS       12.6 mV (1.80%)  9.8 mV (1.4%)
Left to the chip, VSS       1.4 mV (0.20%)   4.2 mV (0.6%)
=========================== ================ ================

The drop of Release 2.0 was local. Its mean was 2.6 mV on VDD and 3.0 mV on
VSS, and its worst nodes sat where a row ends against a macro halo, 3 to 5 um
along the M1 and M2 rails from the nearest via stack of an M5 strap, with
nothing to feed the rails from the macro side. The clock tree keeps its
strength and its buffers stay where the tree builder puts them, because a weaker
tree fails the 45 ps slew and a moved buffer lengthens its leaf nets. The grid
supplies the gain. A pair of M5 straps, VDD and VSS, stands 0.09 um inside each
row end beside a macro, across the full core height, with a via stack to the
rails of every row it crosses and to every M6 strap:

================================ ====================================================
Row ends (um from the west edge) Where
================================ ====================================================
19.8 and 24.8                    channel between X0/Y0 and X1/Y1
62.3 and 67.2                    channel between X2/Y2 and X3/Y3
86.0                             east of the corner-turn block
140.6 and 159.4                  either side of the coefficient macros C0 and C2
193.9                            west of C1 and C3
247.9 and 301.4                  either side of the ``stokes`` logic column
336.7                            the strip of ``image_out`` east of P1 and P3
================================ ====================================================

The M8 and M9 mesh and the bump grid stay as they are, because the chip owns
the bumps.

Macro clock gates
~~~~~~~~~~~~~~~~~

A macro takes the energy of an access (1.345 pJ an edge) on every clock edge,
whether or not it is enabled, and does nothing on an edge with ``ce`` low. Each
macro wrapper therefore gates the macro's clock with its ``ce`` through the
clock gate wrapper, with scan enable as the gate's test enable, so that the
macro is clocked on every edge in scan shift as before. With ``ce`` low the read
data now holds the last word read, where the macro model returns unknown. No
logic reads the macro's output after a cycle without an access.

The tree builder takes the macros off the tree and hangs each on a branch
through a buffer of its own beside its clock pin. The gate then goes one level
up the tree, on the net that feeds that branch's driver, and drives the macro
buffer. The gate (the wrapper's ``ICGx1``, about 20 ps into the buffer's
input) costs about what the branch driver took, so the macro keeps the clock
arrival on which its read paths depend (their setup slack is under 1 ps in
Release 2.0).

The tree keeps the settings of Release 2.0 with one addition. A branch of the
ctrl_clk tree with one load beyond 70 um gets a repeater halfway, because the
first routed layout of Release 2.1 read 60 ps of slew at SS on such a branch of
74 um. On wires with every via a short, as the own checks then extracted them,
that left ctrl_clk about 25 ps of its 450 ps insertion to spare; on the
sign-off's wires, with the vias' resistance, Release 2.1's ctrl_clk reaches
456.1 ps (a known issue of that release). core_clk, to which the chip balances
its tree, is left as it is.

The scan_en tree, repaired on the global routes and then kept, is repaired a
second time on its extracted routed wires, 20% under the 75 ps slew limit,
because the detailed routes of a few of its nets in this layout broke the
limit.

Power is judged on the bench workload over the sign-off window
(``workload_start_ns`` to ``workload_end_ns``), as for Release 2.0, and must be
at most 216 mW. That window ends with a drain in which most of the datapath is
idle, so the saving is also measured over the steady stream, a window from the
workload's start to just before its last frame starts (``signoff/windows``).

Spare cells and metal revision
------------------------------

Release 2.2 is Release 2.1 with spare cells and a revision field that a metal
change can set, so that a late fix costs metal masks only and software can tell
every revision apart. It is a drop-in replacement for Release 2.1 under the same
rules: the die, pins and macros of Releases 2.0 and 2.1, and a mean core_clk
arrival within 10 ps of Release 2.0's at SS, TT and FF (356.1, 275.5 and
232.9 ps, on the wires as the sign-off extracts them), the point that the
chip's tree is balanced to. ``make l2s-STAGE``
runs each stage on its source in ``build/efi_slice_l2_spare/src``, which is that
of Release 2.1 with one more patch (``l2_spare/rtl.patch``), and with the
settings in ``flow/settings/l2_spare``, read after those of Release 2.1.

Revision register
~~~~~~~~~~~~~~~~~

REVISION is a read-only register at 0x0028, read on ctrl_clk like the others.
Earlier releases do not decode that word, so they answer SLVERR and 0 there.

======= ===================== =============================================
Bits    Field                 Value
======= ===================== =============================================
[31:16] zero                  0
[15:8]  base-layer revision   0x22, fixed in the RTL
[7:0]   metal revision        0 in Release 2.2, from the tie pairs
======= ===================== =============================================

Each metal bit comes from a pair of tie cells side by side in the wrapper
``metal_revision``, a ``TIEHIx1`` (``u_high``) and a ``TIELOx1`` (``u_low``) in
``g_bit[i]``, with the bit's net on ``u_low``. A metal change sets a bit by
moving its net to ``u_high``: one V1 via and its M2 wire, because M1 carries only
the cells' pins and rails. Synthesis keeps the 16 tie cells and the eight bit
nets, so no tie is folded into the read multiplexer as a constant, and the
layout keeps them from repair. The base byte of a metal revision stays 0x22, and
the next base-layer revision takes a new value.

Core state read by the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In Release 2.2 the register file reads no core register directly. The core
values that it reads (CORE_RESET_BUSY, the swap and mask acknowledges, the
ERROR flags, ACTIVE_SET, SYNCED, DUMP_BUSY and the four counters) are copied in
``ctrl_view`` by core registers that load only on the core edges at which
ctrl_clk falls. The copies never change at a ctrl edge, so a ctrl register takes
the same value in the layout, where the ctrl edge arrives after the core edge,
as in a simulation without delays, where it follows the update of the core
registers. A read therefore sees the core's state one core cycle later than in
Releases 1.0 to 2.1 (see the interface specification, section Status latency).

Spare cells
~~~~~~~~~~~

A metal fix rewires gates that already stand in the layout, so spares must lie
within a short wire of any logic. The mix of a cluster is taken from the fixes
that the control logic would need: a decode or enable term in the register
file, a count compare in frame control, and a gating or select term in the
accumulate control, such as ECO 1's two AND2 gates on the clip path.

============= ================= ====== ==================================================================
Kind          Cell (LVT)        Count  Serves
============= ================= ====== ==================================================================
``nand2``     ``NAND2xp5``      2      decode terms, a two-level AND-OR
``nor2``      ``NOR2xp33``      2      decode terms, a zero compare
``and2``      ``AND2x2``        1      an enable or a qualified pulse
``or2``       ``OR2x2``         1      a merged condition
``xor2``      ``XOR2xp5``       1      one bit of a compare or a parity
``aoi22``     ``AOI22xp5``      1      a complex decode
``oai22``     ``OAI22xp5``      1      a complex decode
``inv``       ``INVx1``         2      a polarity, the select of the mux
``buf``       ``BUFx2``         1      a longer wire
``ao22``      ``AO22x1``        1      a two-way select, with an inverter
``flop``      ``SDFHx1``        1      a state bit or a delay, on core_clk
``ctrl_flop`` ``SDFHx1``        1      a state bit of the register file, on ctrl_clk, over the register file
``tielo``     ``TIELOx1``       1      ties every gate input and the flops' data
============= ================= ====== ==================================================================

A cluster takes about 1.4 um\ :sup:`2` and supports one fix of up to about six
gates and a flop, and its neighbours 20 um away take a larger one. The clusters
stand on a grid of at most 20 um in each axis over every free rectangle of the
core, so that every cell has one within 10 um in each axis, and a rewired net
from any cell to a spare is at most about 20 um long.

=========================================== ================= ==========
Free area                                   Grid              Clusters
=========================================== ================= ==========
Corner-turn band                            5 x 5             25
Macro channels                              1 x 3 or n x 1    18
Column transforms and registers             3 x 9             27
``correction``                              2 x 9             18
``stokes``                                  3 x 9             27
``image_out`` strip                         1 x 9             9
=========================================== ================= ==========

The 18 channel clusters are not in the plan's count of 106. The 5 um channels
between the corner-turn macros and the 2 um channels between the macro rows hold
about 6,900 cells of Release 2.1 (pin logic and buffers), up to 42 um from the
band, and without clusters of their own they would be out of reach. They hold
gates alone, because the channels hold no registers and a flop there would draw
the core_clk tree into them. The clusters within 45 um in both axes of the
register file's centre (12 of them) hold a ctrl_clk flop too; the plan put one
in every cluster of the register column, but flops in its southern half spread
the ctrl_clk tree over the column's height and took its insertion from 422 to
490 ps in the first trial.

The spares are placed at their grid points and fixed before placement, and the
scan stitch and the clock tree take the flops like any other: each stands in a
chain with its data input tied and is clocked from a tree leaf, so that a fix
that uses it keeps full scan and leaves the tree's load as it was built. Every
spare's name begins ``spare_`` (``spare_<area>_<NN>_<kind>``), and the scripts
and checks find them by that prefix. The gates and the tie cells are kept from
repair. The flops are not, because the tree builder stops on a kept flop, and
repair cannot size them, since scan flops are barred from its cells. The spares
are counted apart from the design's cells.

Margins for a metal change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal change reroutes wires beside the tree and near its edits. Release 2.2
and every metal revision of it keep, at SS, ctrl_clk insertion at most 440 ps
(own check ``clock_latency``), setup at least +5 ps (the sign-off goal) and
aged setup at least +5 ps (own check ``aged_timing``). The causes of Release
2.1's thin margins and their fixes are in the run record "Margins of Release
2.1". The divider flop, its inverter, the clock buffer and the clock mux take
SLVT cells after the tree is built, which takes about 18 ps off ctrl_clk, and
the routed repair aims 14 ps over zero instead of 8. Its last step takes the
logic cells of every path under 22 ps of the flow's slack at SS to the SLVT cells
of the same footprint. The tree's leaves drive at most 16 sinks, which keeps the
core_clk insertion under 380 ps and the mean arrival on Release 2.0's, both
measured on wires with the vias' resistance.
