E-field imaging slice interface
===============================

This is what you see at the ports and registers of ``efi_slice``. The
specification gives the data path, the framing rules and the reset sequence
behind them.

Ports
-----

==================== ===== ====== ========== =============================================
Port                 Dir   Bits   Clock      Function
==================== ===== ====== ========== =============================================
``core_clk``         in    1                 core clock, 1.4 GHz, south edge middle
``rst_n``            in    1      core_clk   block reset, asserted asynchronously, released synchronously
``test_mode``        in    1                 0 in mission mode, 1 in scan test
``scan_en``          in    1                 scan shift enable
``scan_in``          in    16                scan chain inputs
``scan_out``         out   16                scan chain outputs
``s_axis_tdata``     in    64     core_clk   four antennas a beat
``s_axis_tvalid``    in    1      core_clk
``s_axis_tlast``     in    1      core_clk   last beat of a frame
``s_axis_tready``    out   1      core_clk
``m_axis_tdata``     out   128    core_clk   one pixel a beat
``m_axis_tvalid``    out   1      core_clk
``m_axis_tlast``     out   1      core_clk   last beat of an image
``m_axis_tuser``     out   2      core_clk   [0] first pixel, [1] aborted image
``m_axis_tready``    in    1      core_clk
``s_axil_aw*``       in    16+1   ctrl_clk   write address, valid (``awready`` out)
``s_axil_w*``        in    32+4+1 ctrl_clk   write data, strobes, valid (``wready`` out)
``s_axil_b*``        out   2+1    ctrl_clk   write response, valid (``bready`` in)
``s_axil_ar*``       in    16+1   ctrl_clk   read address, valid (``arready`` out)
``s_axil_r*``        out   32+2+1 ctrl_clk   read data, response, valid (``rready`` in)
``sync_in``          in    1      core_clk   integration boundary pulse
==================== ===== ====== ========== =============================================

``ctrl_clk`` is ``core_clk`` divided by two inside the slice. Its rising edges
fall on every second core edge from E3 on, where E0 is the core edge that
samples the release of ``rst_n`` (see the specification, section Release
sequence). The AXI4-Lite ports are timed against ctrl_clk as it arrives at the
slice's registers.

Sample beats are accepted from E10 on, and the frames taken before ENABLE is set
are dropped without setting CLIP. Before you set ENABLE, load a
coefficient set and make it active (CMD.SWAP), so that no accumulated frame is
corrected with the coefficient macros' power-up contents.

Every stream port and ``sync_in`` goes straight to a register. The handshake
outputs fall in the same instant as the reset of the logic behind them is
asserted, and no port accepts a transfer while that logic is in reset:
``s_axis_tready`` and ``m_axis_tvalid`` are low, and coefficient writes complete
with SLVERR during a core reset.

Sample stream
-------------

A frame is 64 beats, in lattice order, row-major, four antennas a beat, and ends
with ``tlast`` on beat 63. Antenna ``j`` of a beat occupies bits ``[16j+15:16j]``:
X real ``[3:0]``, X imaginary ``[7:4]``, Y real ``[11:8]``, Y imaginary
``[15:12]``, each a 4-bit two's complement number. A frame starts when its
beat 0 is accepted. A frame with ``tlast`` on an earlier beat is padded with
zeros, and the beats of a frame after beat 63 are discarded up to and including
the one with ``tlast``. Both count as malformed (SHORT_FRAME or LONG_FRAME, and
BAD_FRAME_COUNT), add nothing to the image, and still count as frames for the
sync check and the integration length.

The slice sustains one frame every 512 cycles at L = 2 (1024 at L = 1), whether
the source offers beats back to back or at an even pace of one beat every 8
cycles (16 at L = 1). ``s_axis_tready`` is low while the slice has no room,
while a core reset is busy, and in reset. While the slice is disabled it still
accepts frames at full rate and drops them.

Sync
----

A rising edge of ``sync_in`` marks the frame that starts in the same cycle, or
the next frame to start if none does. Formally, an edge marks frame n when it is
sampled after the cycle in which frame n-1 started and no later than the cycle
in which frame n starts. The marked frame is the first of an integration. A
pulse of one core cycle is enough. A second edge before the next frame start
marks the same frame.

Image stream
------------

After each integration the slice sends one image of 1024 beats in raster order.
Beat n is pixel (v, u) with ``n = 32 v + u``, v the column-transform bin (image
row) and u the row-transform bin (image column).

=========== ================================
Bits        Field
=========== ================================
[31:0]      I, 32-bit two's complement
[63:32]     Q
[95:64]     U
[127:96]    V
=========== ================================

``tuser[0]`` is 1 on beat 0 and ``tlast`` on beat 1023. The receiver may hold
``tready`` low for any time. Up to ``N x 512 - 1040`` cycles in total per image at
L = 2 (``N x 1024 - 1040`` at L = 1), where N is the integration length, cost
nothing at the full input rate. From a few cycles beyond that (4 at N = 3) the
next integration finds the dump still running, and its image is dropped
(OVERRUN, DROP_COUNT). The image being sent completes intact.

An image counts as open from the cycle in which beat 0 is presented. A core
reset before that sends nothing of it. A core reset during an image closes it:
the beat held on the port completes, then one beat with ``tlast`` = 1,
``tuser`` = 2'b10 and data zero follows, unless the held beat was already the
image's last. A receiver must discard an image whose last beat has ``tuser[1]``
set.

Registers
---------

AXI4-Lite with 16-bit byte addresses and 32-bit data. Address bits [1:0] are
ignored. A write with ``wstrb`` other than 4'hF writes nothing and completes with
SLVERR, and so does a write to a read-only register (ID, STATUS and the
counters). An address that is not listed below completes with SLVERR, and a read
of it returns 0.

=============== ================= ======= ==============
Offset          Name              Access  Reset
=============== ================= ======= ==============
0x0000          ID                RO      0x4546_01LL
0x0004          CTRL              RW      0
0x0008          INT_LEN           RW      3
0x000C          CMD               WO      0
0x0010          STATUS            RO      see fields
0x0014          ERROR             RW1C    0
0x0018          FRAME_COUNT       RO      0
0x001C          IMAGE_COUNT       RO      0
0x0020          DROP_COUNT        RO      0
0x0024          BAD_FRAME_COUNT   RO      0
0x0028          REVISION          RO      0x0000_22MM
0x0040 + 4w     MASK0 to MASK7    RW      0
0x2000 + 16i    COEF (4 words)    WO
=============== ================= ======= ==============

ID
  [31:16] 0x4546, [15:8] version 1, [7:0] LL, the value of LANES.

REVISION
  [15:8] base-layer revision, 0x22 from Release 2.2 on. [7:0] metal revision
  MM, 0 in Release 2.2 and raised by each metal-only change of it. [31:16]
  read as zero. Release 2.2 reads 0x0000_2200. Releases 1.0 to 2.1 have no
  REVISION: a read of 0x0028 there completes with SLVERR and returns 0, so you
  can tell every release apart by the response and the value. A write
  completes with SLVERR and changes nothing.

CTRL
  [0] ENABLE. Clearing it in mid-integration discards that integration, but an
  integration whose last frame has started before ENABLE is cleared is
  completed and sent. After it is set, frames are dropped until the first frame
  marked by a sync. Writing 1 to ENABLE while it is set changes nothing. Bits
  [31:1] are ignored on a write and read as 0.

INT_LEN
  [15:0] integration length in frames, 3 to 65,535. A write whose bits [15:0]
  are below 3 completes with SLVERR and changes nothing. Bits [31:16] are
  ignored on a write and read as 0. The length is taken at the start of each
  integration.

CMD
  Writing 1 to a bit starts the action; 0 does nothing. Reads return 0 with OKAY.

  ===== ============= ============================================================
  Bit   Name          Action
  ===== ============= ============================================================
  0     SWAP          make the shadow coefficient set active at the next integration start, or at once while not accumulating (SWAP_PENDING until then)
  1     MASK_COMMIT   load the working flag mask from MASK0 to MASK7 at the next frame start (MASK_PENDING until then)
  2     CORE_RESET    reset the core domain alone (CORE_RESET_BUSY until it has ended)
  ===== ============= ============================================================

  A SWAP or MASK_COMMIT written while the same action is still pending is
  merged with it.

STATUS
  SWAP_PENDING clears when the new set is in use, that is when the first frame
  of the next integration reaches the correction, or at once while the slice is
  not accumulating. It reads 0 about 780 cycles after that frame starts at
  L = 2 and about 1,450 at L = 1. MASK_PENDING clears when the mask is loaded,
  that is when the first beat of the frame that takes the commit leaves the
  input buffer. It can read 1 for up to 62 cycles after that frame starts at
  L = 2 (126 at L = 1), and a MASK_COMMIT written in that time is merged with
  it. ACTIVE_SET is 0 after ``rst_n``.

  ===== ================ ==================================================
  Bit   Name             Meaning
  ===== ================ ==================================================
  0     SWAP_PENDING     a coefficient swap has been requested and not yet taken
  1     MASK_PENDING     a mask commit has been requested and not yet taken
  2     CORE_RESET_BUSY  a core reset is closing the image, in progress, or releasing
  3     ACTIVE_SET       which coefficient set (0 or 1) the correction uses
  4     SYNCED           enabled and aligned to the sync, integrations are being accumulated
  5     DUMP_BUSY        an image is being sent
  ===== ================ ==================================================

ERROR
  Sticky bits, each cleared by writing 1. When an event sets a bit in the same
  cycle as a write clears it, the bit stays set. A read that directly follows a
  write to ERROR returns the bits that the write clears as 0.

  ===== ============== ==================================================
  Bit   Name           Set by
  ===== ============== ==================================================
  0     LOSS_OF_SYNC   a sync on a frame whose count is not 0, or a count of 0 with no sync
  1     OVERRUN        an integration ended while the previous image was still being sent
  2     SATURATION     an accumulator saturated
  3     CLIP           a corrected component of an accumulated frame was clipped to 16 bits
  4     SHORT_FRAME    a frame ended with ``tlast`` before beat 63
  5     LONG_FRAME     a frame had no ``tlast`` on beat 63
  ===== ============== ==================================================

  A frame that is dropped (taken while the slice is disabled or waiting for a
  sync) or malformed sets no CLIP, so the coefficient macros' power-up contents
  never set it. Load a coefficient set and make it active before you set ENABLE:
  frames accumulated with a set that was never loaded are corrected with whatever
  the macros hold and can set CLIP. Release 1.0 sets CLIP for dropped and
  malformed frames too, so there clear ERROR after the first swap.

FRAME_COUNT, IMAGE_COUNT, DROP_COUNT, BAD_FRAME_COUNT
  32-bit counters that wrap: frames started, complete images sent, integrations
  lost to overrun, and malformed frames. A core reset keeps them.

MASK0 to MASK7
  Bit b of MASKw flags antenna ``a = 32 w + b`` (lattice row ``a / 16``, column
  ``a mod 16``). A write while MASK_PENDING completes with SLVERR and writes
  nothing. ``rst_n`` clears the working mask, and no antenna is flagged until
  the first MASK_COMMIT.

COEF
  The shadow set of leakage coefficients, 512 words of 128 bits, one per pair
  index i (see the specification, section Pixels and the pair index). The
  32-bit word at ``0x2000 + 16 i + 4 k`` is bits ``[32k+31:32k]`` of word i.
  Words k = 0 to 2 are held in the slice, and the write of k = 3 writes the whole
  128-bit word to the shadow set. Write the four words of a pair in order, k = 3
  last. Reads complete with SLVERR and return 0. A write while SWAP_PENDING or
  CORE_RESET_BUSY is set completes with SLVERR and writes nothing.

Status latency
--------------

A read returns the core's state as it stood after the core edge two core
cycles before the ctrl edge at which ``rvalid`` rises. The response to a write
(OKAY or SLVERR) is decided in the same way at the ctrl edge at which
``bvalid`` rises. STATUS.CORE_RESET_BUSY also reads 1 from the ctrl cycle after
the CMD write that starts a core reset.

The table bounds the time from an event at the ports to the first ctrl edge at
which a read returns it. A beat counts from the core edge at which it is
accepted, and a write from the ctrl edge at which ``bvalid`` rises. A frame
period is 512 cycles at L = 2 and 1024 at L = 1.

========================================== ===========================================================
Register or bit                            Returned by a read
========================================== ===========================================================
FRAME_COUNT, LOSS_OF_SYNC                  within 16 core cycles of the frame's beat 0
BAD_FRAME_COUNT, SHORT_FRAME, LONG_FRAME   within 16 core cycles of the beat with the early ``tlast``, or of beat 63 without ``tlast``
SWAP_PENDING cleared, swap taken at once   within 16 core cycles of the CMD write
CLIP, SATURATION, OVERRUN, DROP_COUNT      within 4 frame periods of the last beat of the frame that causes it
IMAGE_COUNT                                within 16 core cycles of the handshake of the image's last beat
DUMP_BUSY set                              at most 48 core cycles before beat 0 is presented
========================================== ===========================================================

Order of requests that meet
---------------------------

======================================================================= =====================================================
Requests                                                                Outcome
======================================================================= =====================================================
read and write whose first channels are accepted in one cycle           the write is performed first; the read returns the value after it
set and clear of an ERROR bit in one cycle                              the bit stays set
COEF write while a swap is pending                                      SLVERR, nothing written; the write channel never stalls
SWAP while the slice is not accumulating                                taken at once
SWAP after ENABLE was cleared, frames in flight                         taken once the last of them has been written to the planes
SWAP and a realigning sync                                              the swap is taken at the realigned integration start
MASK_COMMIT within 4 core cycles of a frame start                       free order: the mask is loaded at that frame start or the next, never inside a frame
CTRL or INT_LEN written, or SWAP, within 4 core cycles of a frame start free order: taken at that frame start or the next
writes during a core reset                                              registers are written; COEF completes with SLVERR
second CORE_RESET while busy                                            ignored
======================================================================= =====================================================

Requests are ordered by the cycle in which their first channel is accepted, AW
or W for a write. Only one AXI4-Lite transaction is handled at a time. A read
may overtake no write, and the responses come in the order in which the requests
were accepted.
