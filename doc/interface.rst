=========================
Dereverberator interface
=========================

The block takes four microphone channels in 32 subbands on an AXI4-Stream
input, streams the two dereverberated front channels on an AXI4-Stream output,
and is configured over AHB-Lite. The streams run on ``core_clk`` and the
registers on ``fabric_clk``, and the two clocks are asynchronous.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 128 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``fabric_clk``
     - in
     - 1
     -
     - register clock, 48 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - ``fabric_clk``
     - register reset, active low, asserted and released on rising edges
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - input stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - input stream ready
   * - ``s_axis_tdata``
     - in
     - 32
     - ``core_clk``
     - input sample
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of an input frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - output stream valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - output stream ready
   * - ``m_axis_tdata``
     - out
     - 32
     - ``core_clk``
     - output sample
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of an output frame
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - AHB-Lite HSEL
   * - ``ahb_haddr``
     - in
     - 12
     - ``fabric_clk``
     - AHB-Lite HADDR
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - AHB-Lite HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - AHB-Lite HWRITE
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - AHB-Lite HSIZE
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - AHB-Lite HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - AHB-Lite HREADY
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - AHB-Lite HREADYOUT
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - AHB-Lite HRDATA
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - AHB-Lite HRESP
   * - ``irq_frame``
     - out
     - 1
     - ``fabric_clk``
     - interrupt, active high level
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan shift, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in scan shift, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs; chains 0 to 14 are clocked by ``core_clk`` and
       chain 15 by ``fabric_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, meaningful only in shift

Every input goes straight into a flip-flop, apart from the few handshake
inputs that qualify a register enable, and every output comes straight from a
flip-flop. No path runs from an input to an output.


Input stream
============

A frame is 128 beats in band-major order. Beat n carries channel n mod 4 of
band n div 4, as a complex Q1.15 sample with the real part in bits 15:0 and the
imaginary part in bits 31:16. ``s_axis_tlast`` is expected on beat 127. The
block accepts one beat a cycle.

``s_axis_tready`` is low in these cases:

* From the assertion of ``core_rst_n`` until the core has received a
  configuration with ``CTRL.ENABLE`` set.
* Between frames while the core's configuration has ``ENABLE`` at 0. A frame
  whose first beat has been accepted is always completed.
* While the overwrite rule holds a beat back.

The history holds six frames. Band b of frame t+1 is accepted only after band
b of frame t has been read for processing, so a beat can wait while the core is
behind. No beat is lost or reordered by the wait. ``STATUS.OVERRUN`` is set
when the overwrite rule holds ``s_axis_tready`` low while ``s_axis_tvalid`` is
high, and not when ``ENABLE`` holds it low. At a frame boundary with ``ENABLE``
at 0 the beat is held by ``ENABLE``, and ``OVERRUN`` is not set even where the
overwrite rule would hold it too.

Framing errors
--------------

A frame ends at beat 127 or at the first beat with ``s_axis_tlast``, whichever
comes first.

* ``s_axis_tlast`` on an earlier beat n ends the frame there. Beats n+1 to 127
  of that frame are taken as zero, the frame is processed and
  ``STATUS.FRAMING_ERROR`` is set.
* Beat 127 without ``s_axis_tlast`` ends the frame, which is processed, and
  ``STATUS.FRAMING_ERROR`` is set. The following beats are accepted and
  dropped, whatever ``ENABLE`` is, up to and including the next beat with
  ``s_axis_tlast``. The beat after it is beat 0 of the next frame.

Either way the next frame starts aligned, so one bad frame never shifts the
bands of later frames.


Output stream
=============

A frame is 64 beats. Beat 2b carries ``z_0`` of band b and beat 2b+1 carries
``z_1``, in the sample format of the input, and ``m_axis_tlast`` is set on
beat 63. ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` are held
while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low. With
``m_axis_tready`` held high, the last beat of a frame leaves within the
``frame_cycles`` bound of the *Dereverberator specification*, section
Verification, counted from the later of the frame's last input beat and the
last output beat of the frame before.

When ``m_axis_tready`` is held low, the core stops at the next band boundary
and the input is then held back by the overwrite rule. No word is lost.

Output values
-------------

Output frame t is computed from input frames t to t-5 by the algorithm of the
*Dereverberator specification*, sections Arithmetic and Algorithm, and is
bit-exact to it. Frames are counted from the end of the last core reset, and
frames before the first one received since then count as zero. Frame t uses
the configuration that the core held at its start (see `Configuration
transfer`_). The reference model in ``model/`` computes the expected words
for any input, configuration and reset sequence.


Registers
=========

The register slave is AHB-Lite on ``fabric_clk`` with a 12-bit address. It
takes an address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are all 1, and answers with zero wait states. IDLE and BUSY transfers get an
OKAY response and have no effect.

Only 32-bit word access is supported. A transfer with ``ahb_hsize`` other than
3'b010, with ``ahb_haddr[1:0]`` not 0, or to an unmapped address (0x020 to
0xFFF) gets the two-cycle ERROR response (``ahb_hreadyout`` low with
``ahb_hresp`` high, then ``ahb_hreadyout`` high with ``ahb_hresp`` high) and
has no effect. In every other cycle ``ahb_hreadyout`` is 1 and ``ahb_hresp``
is 0, in and outside a data phase. Writes to read-only registers and bits are
ignored with OKAY. Unused bits read as 0.

A write takes effect at the end of its data phase. A read returns the register
as it stands after every earlier transfer, so a read directly after a write to
the same register returns the written value (or the kept value if the write
was rejected).

.. list-table::
   :header-rows: 1
   :widths: 9 14 12 15 50

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0xDE7B030\ *L*
     - [31:16] 0xDE7B, [15:8] version 0x03, [7:4] 0, [3:0] ``LANES``
       (0xDE7B0302 at two lanes)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``ENABLE``, which lets the core take input frames when 1
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x00000020
     - see `STATUS`_ (``CFG_PENDING`` is 1 until the first transfer has
       closed)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0x00000000
     - [0] ``FRAME_DONE``, [1] ``ERROR``, [2] ``HOLD``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - [0] ``FRAME_DONE``, [1] ``ERROR``, [2] ``HOLD``
   * - 0x014
     - ``LAMBDA``
     - RW
     - 0x3F7F7CEE
     - forgetting factor, FP32 (reset value 0.998)
   * - 0x018
     - ``FLOOR``
     - RW
     - 0x35800000
     - power floor, FP32 (reset value 2^-20)
   * - 0x01C
     - ``BAND_RESET``
     - W1S, RO
     - 0x00000000
     - bit b requests a reset of band b and reads 1 while it is pending

``LAMBDA`` accepts a write only if the written word, as an unsigned number, is
in [0x3F000000, 0x3F800000], which is the normal FP32 values from 0.5 to 1.
``FLOOR`` accepts a write only in [0x21800000, 0x40800000], which is 2^-60 to
4. Any other write, including 0, subnormals, negative values, infinity and
NaN, is rejected. The register keeps its value and ``STATUS.REJECTED`` is set.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bits
     - Name
     - Access
     - Meaning
   * - 0
     - ``BUSY``
     - RO
     - the core is processing a frame
   * - 1
     - ``FRAMING_ERROR``
     - W1C
     - an input frame ended with an early or a missing ``s_axis_tlast``
   * - 2
     - ``OVERRUN``
     - W1C
     - the overwrite rule held ``s_axis_tready`` low while
       ``s_axis_tvalid`` was high
   * - 3
     - ``REJECTED``
     - W1C
     - a write to ``LAMBDA`` or ``FLOOR`` was rejected
   * - 4
     - ``HOLD``
     - RO
     - some row hold flag of some band was set at the last frame done
   * - 5
     - ``CFG_PENDING``
     - RO
     - no configuration transfer that carries the current register values
       has closed yet
   * - 31:16
     - ``FRAME_COUNT``
     - RO
     - frames done since the last core reset, modulo 65,536

``IRQ_STATUS.FRAME_DONE`` is set at every frame done.
``IRQ_STATUS.ERROR`` is set by every event that sets ``FRAMING_ERROR``,
``OVERRUN`` or ``REJECTED``, whether or not that bit was already 1.
``IRQ_STATUS.HOLD`` is set by every frame done whose status transfer carries
``HOLD`` = 1, that is, every frame done after which ``STATUS.HOLD`` reads 1,
whether or not the bit was already 1. A frame done with ``HOLD`` = 0 leaves it
as it is.

``irq_frame`` is the OR of ``IRQ_STATUS & IRQ_ENABLE`` over bits 0 to 2,
from a flip-flop loaded with the registers' next values, so it changes at the
same ``fabric_clk`` edge as the registers.

Release 1.0 (``ID`` version 0x01) has no ``HOLD`` interrupt. Bit 2 of
``IRQ_STATUS`` and ``IRQ_ENABLE`` reads 0 there and ignores writes, and
firmware learns of a held update only by reading ``STATUS.HOLD``, which shows
the last frame done alone. Release 1.1 (version 0x02) adds the interrupt and
changes nothing else at the ports or registers. Release 1.4 (version 0x03)
changes the output values by the gain margin and the off-diagonal factor of
the *Dereverberator specification*, section Algorithm, and the clearing of
``BAND_RESET`` bits (see `Band reset`_).

Band reset
----------

Writing 1 to bit b of ``BAND_RESET`` requests a reset of band b, and writing 0
has no effect. The request is applied at the first frame start after the core
has received it. That frame processes the band from ``P = p0 I`` and
``G = 0`` with its row hold flags clear. The bit reads 1 from the write until
that frame is done. Requests for one band that reach the core before the same
frame start are merged into one reset. A request written after a frame has
started that resets the same band applies at a later frame, and the bit reads
1 until that later frame is done.

Releases 1.0 to 1.3 (``ID`` version 0x01 and 0x02) clear the bit at the done
of every frame that resets the band, so a newer request that waits for the
following frame reads 0 from that done, although it is still applied.


Configuration transfer
======================

``ENABLE``, ``LAMBDA``, ``FLOOR`` and the band reset requests reach the core
by a handshake between the clocks. A transfer carries all of them at once. It
starts after each reset ends and after every write of ``CTRL``, every accepted
write of ``LAMBDA`` or ``FLOOR`` and every write of ``BAND_RESET`` with a bit
set, whether or not the write changes a value. The core takes a snapshot of
the configuration that it has received at the start of each frame, and the
frame uses only that snapshot.

A frame starts when the core begins to process it, once band 0 of its input is
in the history and the frame before it is done. With the core busy, that can
be long after the frame's first beat. A frame is done when the update of band
31 has been written. With ``m_axis_tready`` high this is at most 630 /
``LANES`` core cycles after the frame's last output beat (about 80 cycles at
two lanes), and with the output stalled it can come before that beat.

``STATUS.CFG_PENDING`` reads 1 from a write that starts a transfer until a
transfer carrying it has closed. A transfer closes within 193 ns of its start
(*Dereverberator specification*, section Crossings). ``CFG_PENDING`` also reads
1 from the release of ``fabric_rst_n``, and from the assertion of
``core_rst_n``, until the transfer that follows the reset has closed. Once it
reads 0, the next frame to start uses the current register values.

Frame done, the frame count, ``HOLD`` and the error events reach the
registers by a second handshake. ``BUSY``, ``HOLD``, ``FRAME_COUNT``, the
sticky error bits and ``IRQ_STATUS`` therefore follow the core with a delay,
which is bounded in the *Dereverberator specification*, section Crossings,
at 24 ``fabric_clk`` periods. The status handshake opens only for a new event
and after a reset, so ``FRAME_COUNT`` shows a finished frame within
4 ``fabric_clk`` periods of ``BUSY`` reading 0 for it.


Resets
======

Both resets must be held low for at least 8 ``fabric_clk`` periods
(166.7 ns) with both clocks running. The derivation is in the
*Dereverberator specification*, section Resets. ``fabric_rst_n`` is asserted
and released on rising edges of ``fabric_clk``. ``core_rst_n`` can be asserted
and released at any time. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``core_rst_n`` alone
     - ``fabric_rst_n`` alone
   * - core state
     - Restarts. Every band is reset-pending, every hold flag is clear, the
       frame count is 0, history reads as zero and the output FIFO is empty.
     - Kept (P, G, history, hold flags, frame count).
   * - core configuration
     - ``ENABLE`` 0 until the fabric sends the register values again after
       the release
     - kept until the transfer after the release brings the reset values,
       with ``ENABLE`` 0
   * - input stream
     - ``s_axis_tready`` low from the assertion. A partly received frame is
       dropped, and the next accepted beat is beat 0 of frame 0.
     - A frame already begun is completed. Once the transfer after the
       release has reached the core, ``s_axis_tready`` goes low at the next
       frame boundary until ``ENABLE`` is written 1.
   * - output stream
     - ``m_axis_tvalid`` low from the assertion. A frame cut short has no
       ``m_axis_tlast``.
     - unaffected
   * - frames in the core
     - the frame in progress is abandoned and gives no frame done
     - the frame in progress is completed. A frame that starts after the
       transfer uses the reset values of ``LAMBDA`` and ``FLOOR``.
   * - AHB-Lite port
     - fully usable
     - ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0 during the reset, transfers
       ignored. An address phase is taken in the first cycle after the
       release.
   * - registers
     - keep their values and are sent again. ``BUSY`` reads 0 within 3
       ``fabric_clk`` periods of the assertion. ``HOLD`` and ``FRAME_COUNT``
       keep their values until the status transfer after the release, within
       24 ``fabric_clk`` periods of it, and then read 0. Sticky bits and
       ``IRQ_STATUS`` are kept.
     - reset values, ``irq_frame`` low. ``HOLD`` and ``FRAME_COUNT`` read 0
       until the status transfer that follows the release brings the core's
       values, within 24 ``fabric_clk`` periods of it. That transfer sets no
       ``IRQ_STATUS`` bit of its own.
   * - events in flight
     - dropped, no spurious event
     - dropped, no spurious event
   * - band reset requests
     - not yet applied requests apply at the first frame after the release
       (every band is reset then anyway)
     - requests not yet received by the core are lost with the register.
       Requests already received are applied.

Both resets together restart the whole block with the register reset values.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - register write while a configuration transfer is open
     - The register takes the value at once and reads it back. The open
       transfer keeps the values it was loaded with. A new transfer with all
       current values starts when the open one closes, and
       ``CFG_PENDING`` stays 1 until the new one has closed. A frame that starts
       in between uses the earlier values.
   * - several writes while one transfer is open
     - Only the values at the close of the open transfer are sent, so an
       intermediate value may never reach the core.
   * - configuration arriving in the core in the cycle of a frame start
     - The snapshot of that frame holds the previous configuration, and the
       new one applies from the next frame.
   * - band reset request and the processing of that band
     - The band finishes its current frame with its old state. The reset
       applies at the first frame start after the core has received the
       request.
   * - band reset request while the same band's earlier reset is being
       applied
     - The new request applies at the following frame start, and the bit
       reads 1 until that frame is done.
   * - write of 1 to a ``BAND_RESET`` bit in the cycle in which the bit
       is cleared by a frame done
     - The write wins. The bit stays 1 and the new request is applied at a
       later frame start.
   * - W1C write to a ``STATUS`` or ``IRQ_STATUS`` bit in the cycle in
       which an event sets it
     - The new event wins and the bit stays 1. This holds for
       ``IRQ_STATUS.HOLD`` and a frame done with ``HOLD`` = 1 as for the
       other bits.
   * - W1C write to ``IRQ_STATUS.HOLD`` in the cycle of a frame done with
       ``HOLD`` = 0
     - The write wins and the bit reads 0. ``STATUS.HOLD`` reads 0 too.
   * - write to ``IRQ_ENABLE.HOLD`` in the cycle in which ``IRQ_STATUS.HOLD``
       is set
     - ``irq_frame`` follows both new values at the same ``fabric_clk`` edge
       as the registers.
   * - status event during a read of ``STATUS`` or ``IRQ_STATUS``
     - The order is free. The event is seen by this read or by the next one.
   * - history write from the input and history read for processing
     - They never meet, because reads take even ``core_clk`` cycles and
       writes odd ones. The order is free and not visible at the ports.
   * - input beat for band b of frame t+1 before band b of frame t has been
       read
     - The beat waits with ``s_axis_tready`` low and is accepted once the
       read is done. ``OVERRUN`` is set while ``s_axis_tvalid`` is high.
   * - ``ENABLE`` written 0 during a frame
     - The frame is completed and the input stops at the frame boundary.
