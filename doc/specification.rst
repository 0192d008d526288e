=============================
Dereverberator specification
=============================

The dereverberator removes late reverberation from four microphone channels in
32 subbands. The analysis filter bank delivers one frame of 32 complex samples
per channel every 16 samples of 32 kHz audio, so a frame arrives every 500 us,
which is 64,000 cycles of the 128 MHz core clock. For every band and frame the
block runs one step of recursive least squares, weighted by the inverse of the
speech power, on a delayed linear predictor. Four past frames of all four
channels, starting two frames back, predict the two front channels, and the
a posteriori prediction error is streamed out as the dereverberated signal.

The block is one flat level, ``dereverb``, in IHP SG13G2 with the approved cell
list. It holds twelve 512 x 64 SRAM macros and is planned at about 105,000
cells.

The channel order is the same in every stream, memory and vector.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Channel
     - Microphone
   * - 0
     - near ear, front
   * - 1
     - far ear, front (binaural link)
   * - 2
     - near ear, rear
   * - 3
     - far ear, rear (binaural link)


Arithmetic
==========

Stream samples are complex Q1.15 with the real part in bits 15:0 and the
imaginary part in bits 31:16. A sample converts to FP32 exactly as
``int16 / 32768``, and a zero converts to +0. An output value converts back as
``v * 32768`` rounded to the nearest integer (ties to even) and saturated to
[-32768, 32767].

State and arithmetic are IEEE 754 binary32 with round to nearest even, with
these exceptions, which apply to ``fadd``, ``fmul`` and ``frecip``:

* An operand with a zero exponent field (zero or subnormal, either sign) is
  taken as zero.
* The result is rounded as if the exponent range were unbounded. A rounded
  magnitude below 2^-126 gives +0, and one above the largest finite value
  (0x7F7FFFFF) gives the largest finite value with its sign.
* Every zero result is +0, including ``x + (-x)`` and ``0 * y``.
* ``frecip(a)`` is the correctly rounded ``1 / a`` under the same rules, and
  ``frecip(0)`` is 0x7F7FFFFF.
* Exponent 255 never reaches an operator, because every value is either
  converted from Q1.15 or range-checked at its register. No infinity or NaN is
  produced.

``fmax(a, b)`` returns the larger value, with zeros equal and ties returning
``a``. ``neg`` flips the sign bit. Complex values are pairs ``(re, im)`` and
use these compositions:

* ``cmul(a, b) = (fadd(fmul(a.re, b.re), neg(fmul(a.im, b.im))), fadd(fmul(a.re, b.im), fmul(a.im, b.re)))``
* ``cadd(a, b) = (fadd(a.re, b.re), fadd(a.im, b.im))``
* ``scale(a, s) = (fmul(a.re, s), fmul(a.im, s))``
* ``conj(a) = (a.re, neg(a.im))``

The Python reference model in ``model/`` implements these rules on bit
patterns, and the RTL matches it bit for bit at every lane count.


Algorithm
=========

.. list-table:: Constants
   :header-rows: 1
   :widths: 30 20 50

   * - Name
     - Value
     - FP32
   * - initial diagonal ``p0``
     - 1.0
     - 0x3F800000
   * - bound ``C``
     - 2^20
     - 0x49800000
   * - hold threshold ``H = C/2``
     - 2^19
     - 0x49000000
   * - diagonal floor ``D``
     - 2^-20
     - 0x35800000
   * - gain margin ``g``
     - 2^-8
     - 0x3B800000
   * - off-diagonal factor ``beta``
     - 1 - 2^-12
     - 0x3F7FF000

P is the 16 x 16 Hermitian inverse correlation matrix of a band, stored as its
upper triangle (i <= j). A read of element (i, j) with i > j returns
``conj(stored(j, i))``. Diagonal elements are stored with an imaginary part of
+0. ``G_0`` and ``G_1`` hold 16 complex taps each. Every band keeps 16 row hold
flags ``h_i`` and a reset-pending flag.

Frames are counted from the core reset, and the first frame received after it
is t = 0. A frame with a negative index is all zeros. At each frame start the
core takes a snapshot of its configuration (``lambda``, ``floor``, the band
reset bits), computes ``sinv = frecip(lambda)`` and
``sinv_beta = fmul(sinv, beta)``, and sets the reset-pending flag of every band
whose reset bit is set. Band b of frame t is then processed in
this order, where every loop runs in increasing index order:

1. ``x[4k + c]`` is channel c of band b in frame t-2-k, for k = 0 to 3 and
   c = 0 to 3. ``y_d`` is channel d of band b in frame t, for d = 0, 1.
2. If the band is reset-pending, every read of P returns ``p0`` on the diagonal
   and 0 elsewhere, every read of G returns 0, and every ``h_i`` is taken as 0.
3. ``q_d = fadd(fmul(y_d.re, y_d.re), fmul(y_d.im, y_d.im))``,
   ``L = fmax(fmul(fadd(q_0, q_1), 0.5), floor)``,
   ``lamL = fmul(lambda, L)``.
4. ``u_i``: ``acc = (+0, +0)``, then for j = 0 to 15
   ``acc = cadd(acc, cmul(P(i, j), x[j]))``, and ``u_i = acc``.
5. ``e_d``: ``acc = y_d``, then for j = 0 to 15
   ``acc = cadd(acc, cmul((neg(G_d[j].re), G_d[j].im), x[j]))``, and
   ``e_d = acc``.
6. ``t_i = fadd(fmul(x[i].re, u_i.re), fmul(x[i].im, u_i.im))``.
7. ``p_m = fadd(fadd(fadd(t_m, t_(m+4)), t_(m+8)), t_(m+12))`` for m = 0 to 3.
8. ``rex = fmax(fadd(fadd(p_0, p_1), fadd(p_2, p_3)), +0)``.
9. ``m = fmax(lamL, fmul(rex, g))``, ``a = fadd(m, rex)`` and
   ``r = frecip(a)``. The product with ``g`` only lowers the exponent by 8,
   and a result below 2^-126 is +0, so that ``m = lamL``.
10. ``k_i = scale(u_i, r)``.
11. ``G_d[j] = cadd(G_d[j], cmul(k_j, conj(e_d)))``.
12. ``s_ii = sinv`` if ``h_i = 0``, otherwise 1.0. For i != j,
    ``s_ij = sinv_beta`` if ``h_i = 0`` and ``h_j = 0``, otherwise ``beta``.
13. For every i <= j,
    ``v = scale(cadd(P(i, j), cmul((neg(k_i.re), neg(k_i.im)), conj(u_j))), s_ij)``.
    If i = j, then ``v = (fmax(v.re, D), +0)``. The result is stored.
14. ``h_i = (P(i, i).re >= H)`` on the stored diagonal. The new flags apply
    from the band's next update.
15. ``w = fmul(lamL, r)`` and ``z_d = scale(e_d, w)``. Both ``z_d`` are
    converted to Q1.15 and streamed out.
16. The reset-pending flag is cleared once the band's update has been written.

The order of every sum and product above is fixed and does not depend on the
lane count. Each row of ``P x`` and each error sum is accumulated by one lane
in column order. The reduction in steps 7 and 8 uses four interleaved partial
sums, so the gain path never waits on its own adder.

State bounds
------------

The state must stay finite, bounded and positive definite for every input,
including full-scale input, a far pair held at zero for hours when the
binaural link drops, and a steady tone in a band. Steps 2 to 14 keep these
invariants on every update:

* ``lamL > 0`` and ``a >= lamL``.
* The modulus of every ``P(i, j)`` is at most C.
* Every stored diagonal element is at least D.
* P is positive definite.

The model asserts all four on every update, positive definiteness by a float64
Cholesky factorization of the stored P. An assertion in the gain path checks
the first in every simulation of the RTL.

While a group of channels is silent, the rows of P that belong to it are not
excited and grow by ``1/lambda`` a frame. Once a row's diagonal reaches H its
hold flag is set, and every element in that row and column is then updated
with a scale of 1 on the diagonal and ``beta`` elsewhere. This only adds a
positive semidefinite term, so P stays positive definite, while the rows of
the active channels keep forgetting with ``lambda`` and keep tracking. The
threshold is C/2 rather than ``lambda * C`` because the forgetting factor can
be lowered to 0.5 between two updates. An element below C/2 then grows to less
than C. The flag clears when excitation returns and the diagonal falls below
H. At ``lambda = 0.5`` the rows of active channels can reach H as well, and
are then held like the others. Because P is positive definite,
``|P(i, j)|^2 <= P(i, i) P(j, j)``, so bounding the diagonal bounds every
element.

Step 13 removes ``P x x^H P / a`` from P. With ``rho = x^H P x``, exact
arithmetic gives ``x^H P' x = rho m / a`` before scaling. Step 9 makes
``m >= g rex``, so the downdate removes at most ``1 / (1 + g)`` of P along x
and lowers the smallest eigenvalue of P by at most the factor
``(1 + g) / g = 257``. When ``lamL`` is far below ``rex`` (a loud past and a
quiet present), the remainder ``lamL / a`` of the plain update can lie below
the rounding error of the steps before it, and the margin keeps the remainder
above that error. When the margin acts, ``a`` differs from ``lamL + rex`` by
less than ``g`` in relative terms.

The factor ``beta`` keeps P away from singular in every direction. Write
``A = D_P^-1/2 P D_P^-1/2``, where ``D_P`` is the diagonal of P, so that A has a
unit diagonal. Steps 12 and 13 store ``beta M + (1 - beta) diag(M)``, where M is
the downdated P scaled as in step 12 without ``beta``, and the floor D only
raises the diagonal. If M is positive semidefinite, the stored P therefore has
``lambda_min(A) >= 1 - beta = 2^-12``, less 2^-20 for the rounding of the
scale, whatever the input. Without this factor a direction that every update
excites (a steady tone, or a constant input in a band) shrinks towards
``lamL (1 - lambda) / |x|^2`` while the other directions grow by ``1/lambda``,
and P loses positive definiteness by rounding once its condition number
passes about 2^24. At ``lambda`` of about 0.998 this happens after about two
seconds of a steady tone at -14 dBFS. The factor acts on every update and
weighs about an eighth of the forgetting at ``lambda = 0.998``.

The choice of ``g`` and ``beta`` rests on this FP32 error bound along x, with
unit roundoff ``u = 2^-24``, ``n = 16``, ``chi = |x|^T |P| |x|`` (element
moduli) and ``delta = sum_i P(i, i) |x_i|^2``. Each element of u takes 17
roundings (two in the product and 15 in the sum), each ``t_i`` two and the
reduction four, so ``|x^H (u - P x)| <= 24 u chi`` and
``|rex - rho| <= 30 u chi`` to first order. The error of u enters ``x^H P' x``
twice through ``|x^H u|^2 / a`` and that of ``rex`` once through ``a``, which
gives ``78 u chi``. ``a``, ``r`` and ``k`` add ``3 u rho``, and the three
roundings per element of step 13 add at most ``6 u n delta``, using
``|u_i|^2 <= P(i, i) rho``. Since ``chi <= n delta`` and ``rho <= n delta``,
steps 4 to 13 change ``x^H P' x`` by at most about
``87 u n delta = 2^-13.5 delta``. The margin leaves ``rho g / (1 + g)``, so
positive definiteness along x follows whenever
``rho / delta > 2^-13.5 (1 + g) / g``, which is 2^-5.5 for ``g = 2^-8``. The
factor ``beta`` guarantees only ``rho / delta >= lambda_min(A) >= 2^-12``.

Between 2^-12 and 2^-5.5 the bound does not close, and the choice rests on
measured errors. Over the steady-tone and constant-input runs of the model's
tests, where ``rho / delta`` reaches its smallest values, the error of steps 4
to 13 along x was at most 2^-11.2 of ``rho``, a ninth of the margin. With
``g = 2^-6`` and ``1 - beta = 2^-14`` the headroom is the same, but the margin
acts about six times as often after a reset. With ``g = 2^-8`` and
``1 - beta = 2^-14`` the error reached 0.43 of the margin.

Positive definiteness in the directions other than x is not proven. After the
downdate the smallest eigenvalue of A is at least ``2^-12 g / (1 + g)``, about
2^-20, while the rounding of step 13 can move it by up to about 2^-17 in the
worst case. It rests on these searches (``model/test_model.py``, full size with
``MODEL_SEARCH=full``), in which every update was checked with the model's
assertion:

* 200 sequences of 300 frames at each of ``lambda`` 0.5, 0.9375 and 0.998
  with ``floor`` 2^-60, and at 0.5 and 0.9375 with ``floor`` at reset, and 100
  sequences of 1,000 frames at the reset values. Every frame of a sequence is
  silent, full scale, small (within 64 LSB) or near -12 dBFS, with single
  channels zero at random.
* Steady tones and constant inputs in one band, on all channels or on the rear
  pair only, for up to 12,000 frames at ``lambda`` 0.5, 0.9375, 0.998 and 1.0.

No bound was broken, and the smallest Cholesky pivot ratio was 5.8e-4, at
``lambda`` 0.5 and ``floor`` 2^-60.

The floor D and the clamp of ``rex`` at zero remain. The margin keeps a
diagonal element from rounding to zero in one update, but repeated
excitation of one row at ``lambda = 1`` can still take it below D. The clamp
covers ``rex`` rounding below zero when ``rho`` is far below ``chi``.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``input_framer``
     - AXI4-Stream slave for 128 beats a frame. Packs two channels into a
       64-bit history word and applies the framing rules and the overwrite
       rule.
   * - ``history_ctrl``
     - Six frame slots in one single-port bank. Reads the nine words of a band
       on even cycles, takes the framer's writes on odd cycles and converts
       samples to FP32.
   * - ``power_weight``
     - Computes ``L`` and ``lamL`` of each band (step 3).
   * - ``mac_lane``
     - One complex multiply-accumulate a cycle. ``LANES`` instances.
   * - ``bank_xbar``
     - Registered read and write crossbars between the lanes, the nine P
       banks and the two G banks.
   * - ``vector_regs``
     - ``x``, ``y``, ``e``, ``lamL`` and ``u``, double-buffered by band
       parity, and ``k``. Flip-flops, because the approved list has no latch.
   * - ``gain_unit``
     - Two multipliers and an adder of its own for ``rex`` and ``a``, then
       the reciprocal, then a registered broadcast of ``r`` to every lane.
       Once a frame one multiplier also forms ``sinv_beta``.
   * - ``fp_recip``
     - FP32 reciprocal by digit recurrence, two quotient bits a cycle, about
       15 cycles. Also gives ``sinv`` once a frame.
   * - ``band_sequencer``
     - Static schedule of lane operations and bank accesses, generated for
       the lane count by ``scripts/gen_schedule.py``.
   * - ``output_framer``
     - AXI4-Stream master for 64 beats a frame, with an 8-word FIFO that
       counts the word on ``m_axis_tdata``, and the conversion to Q1.15.
   * - ``ahb_regs``
     - AHB-Lite registers on the fabric clock and both clock-domain
       crossings.
   * - ``dereverb``
     - Top level with the instances, clock gates, reset synchronizers and
       scan ports.

``fp_add`` and ``fp_mul`` are fully pipelined with a latency of three cycles.

Lanes
-----

``LANES`` may be set from 2 to 4 and is 2. Two lanes give 123,000 cells at
synthesis, nearest the planned 105,000, where three give 157,000 and four
189,000 (run record *Lane count*). A lane takes one term a cycle and
passes it through these stages, counted from the cycle c in which it enters:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycles
     - Stage
   * - c to c+3
     - four multipliers form the partial products of ``cmul(a, b)``
   * - c+3 to c+6
     - an adder pair combines them
   * - c+6 to c+9
     - an adder pair adds the term to the running sum, or to the preload
       operand for the first term of a sum
   * - c+9 to c+12
     - a multiplier pair scales the sum by ``sinv``, ``sinv_beta``, 1,
       ``beta`` or ``r``
   * - c+12 to c+13
     - the diagonal clamp (``fmax`` with D, imaginary part +0) and the output
       register

The preload operand is sampled at c+6 and the scale operand at c+9. Because the
accumulation adder takes three cycles, the terms of one sum enter exactly
three cycles apart and each lane interleaves three independent sums. A P
element is read, updated and scaled in one pass. The ``u`` and error sums use a
scale of 1.0, and ``k`` and ``z`` use ``b = (1.0, +0)`` with a zero preload,
which are exact identities, so the lane gives exactly the values of the
algorithm.

Schedule
--------

.. list-table:: Lane operations per band
   :header-rows: 1
   :widths: 60 40

   * - Work
     - Operations
   * - ``P x`` (16 rows of 16 terms)
     - 256
   * - error sums
     - 32
   * - gain ``k``
     - 16
   * - G update
     - 32
   * - P update (upper triangle)
     - 136
   * - output scaling
     - 2
   * - total
     - 474

The schedule generator places the 474 operations in 237 cycles a band on two
lanes, 162 on three and 129 on four, with the bubbles that the accumulation
spacing, the gain path and the bank map leave.
The gain path of band b (drain of the last ``u``, reduction, reciprocal and
broadcast) takes about 60 cycles and runs alongside ``P x`` of band b+1, which
is why the per-band vectors are double-buffered. The k, G and P updates of
band b share a slot with ``P x`` and the error sums of band b+1, so the outputs
of band b leave during band b+1.

The budgets scale with the lane count: 630 / LANES cycles a band, and
21,000 / LANES but at most 10,000 cycles a frame, counted as the
``frame_cycles`` figure of section Verification is, from the later of the
frame's last input beat and the last output beat of the frame before, to the
frame's last output beat. At two lanes that is 315 cycles a band and 10,000 a
frame. A frame takes 33 slots (the last holds the last band's update alone),
and the testbench's workload run measures 237 cycles a band and 8,521 a frame.
The workload run counts the frame figure from the frame's last input beat
alone, which is never less than the count defined here, so the figure also
meets the bound. Both figures are a small part of the 64,000-cycle hop, so the
lanes, crossbar and P and G banks are clock-gated between frames.

The schedule stops only at a band boundary. A band starts only when the output
FIFO has at least four free words (two for the band still in flight and two
for this one) and when its history is present. The schedule generator checks
that no two accesses meet in one bank in one cycle and prints the cycles per
band for 2, 3 and 4 lanes.


Memories
========

All twelve memories are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x
191.34 um, signal pins on one long edge, Metal1 to Metal4 blocked), used
through the wrapper ``sram_512x64``. The wrapper ties the BIST inputs off,
``A_DLY`` high and every ``A_BM`` bit high. A read made in cycle c drives
``A_DOUT`` after the edge that ends c, is registered in the wrapper at the next
edge in flip-flops placed at the pin edge, and is available in cycle c+2.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Instances
     - Content
     - Address map
   * - ``u_pbank_0`` to ``u_pbank_8``
     - P, 136 words a band
     - band b uses addresses 16b to 16b+15 of every bank, which gives 144
       slots for 136 words. The schedule generator assigns words to banks.
   * - ``u_gbank_0``, ``u_gbank_1``
     - ``G_0``, ``G_1``
     - 16b + tap
   * - ``u_hist``
     - six frames of history
     - 64 x slot + 2b + pair, 384 words

A P or G word holds one complex FP32 value with the real part in bits 31:0. A
history word holds two stream samples, channel 2 x pair in bits 31:0 and
channel 2 x pair + 1 in bits 63:32.

A band makes 528 P accesses (256 reads for ``P x``, 136 reads and 136 writes
for the update) and 96 G accesses. In a 210-cycle slot the nine P banks offer
1,890 accesses and the two G banks 420, so they are 28% and 23% busy, which
leaves the schedule room to avoid conflicts.

The history holds frames t to t-5. Frame t+1 overwrites the slot of frame t-5,
so band b of frame t+1 is written only after the history read of band b of
frame t. The nine reads of a band (eight for ``x`` and one for ``y``) go on
even cycles and take up to 18 cycles. The framer writes at most one word per
two beats, on odd cycles. History is never cleared. After the core reset,
reads of slots older than the frames received since then return zero.

No initialization pass is needed. A reset-pending band takes ``p0 I`` and 0 as
its operands, and its update writes all 136 P words and 32 G words, which
clears the flag. The core reset sets every flag, and a band reset request sets
one at a frame start. The row hold flags (512) and the reset-pending flags
(32) are flip-flops.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 20 30

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 7.8125 ns
     - 0.25 / 0.05 ns
     - streams, core, memories
   * - ``fabric_clk``
     - ``fabric_clk``
     - 20.8333 ns
     - 0.6 / 0.05 ns
     - AHB-Lite registers, ``irq_frame``

The two clocks are asynchronous, and the SDC clock names are the port names.
The clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with
``scan_en`` on the test enable. Synchronizers are the wrappers ``reset_sync``
(two stages, asynchronous assertion) and ``bit_sync`` (two stages).

Crossings
---------

The configuration (``ENABLE``, ``LAMBDA``, ``FLOOR`` and the band reset
requests) moves from the fabric to the core by a four-phase request and
acknowledge handshake. Its data comes from a transfer register that has no
reset, is loaded only while no transfer is open and is held from request to
acknowledge. A reset of the registers themselves can therefore never mix old
and new bits on the way to the core, which simulation would not show because
it has no skew between bits. A transfer is started when the fabric reset ends,
when the core reset ends, and after every write of ``CTRL``, every accepted
write of ``LAMBDA`` or ``FLOOR`` and every write of ``BAND_RESET`` with a bit
set, whether or not it changes a value. A write made while a transfer is open
starts another one once the open one closes.

The core keeps the last configuration it received and takes its snapshot at a
frame start, so one frame always uses one configuration. Frame done, the frame
count, the hold summary and the error events go back to the fabric by a second
handshake of the same kind. Events that occur while it is open are collected
and sent with the next one.

Band reset requests need both handshakes. Every configuration transfer carries
a two-bit number, one more than the last, and the core returns the number of
the last transfer it has taken with each status. Each status also carries the
bands that the finished frames applied and the bands for which the core still
holds a request (waiting for a frame start, or taken by a frame that is not
yet done). The fabric keeps the band bits of every transfer sent since the
last status that had seen all of them. A frame done clears a ``BAND_RESET``
bit only where the band was applied, is not held by the core, is not waiting
to be sent, and is not in a transfer that the status has not seen. A status
loaded before the core took a transfer thus never clears that transfer's
bands. The number could repeat only if a status took longer to cross than
three whole configuration transfers, and a status crosses in at most 4
``fabric_clk`` periods.

Each phase of a handshake crosses a two-stage synchronizer, which takes at most
three periods of the receiving clock. A configuration transfer is acknowledged
within 4 fabric + 3 core periods (107 ns) and closes within 7 fabric + 6 core
periods (193 ns). An event or a write that has to wait for an open handshake
therefore reaches the other side within 300 ns. The specification bounds this
latency at 24 ``fabric_clk`` periods (500 ns) in both directions.

Resets
------

``core_rst_n`` is asserted asynchronously and released through ``reset_sync``.
``fabric_rst_n`` is asserted and released synchronously to ``fabric_clk``, as
AHB-Lite requires of its reset, so the AHB interface registers take it directly
and its recovery and removal are timed from the port. This lets the slave take
an address phase in the first cycle after the reset. Each reset is also
synchronized into the other domain and clears both ends of every crossing, so
a reset of one domain alone gives no spurious interrupt, no lost or repeated
configuration and no hung handshake. After a core reset the fabric sends the
whole configuration again before the first frame is processed. Every reset
synchronizer passes its port reset straight through when ``test_mode`` is 1.

The minimum length of each reset is set by the crossings that it must clear,
with both clocks running. The table takes the worst case, in which the copy of
a reset in the other domain is asserted only at a clock edge of that domain and
the receiving synchronizers are cleared only by clocking.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step after assertion
     - Core reset
     - Fabric reset
   * - port reset taken at a ``fabric_clk`` edge
     -
     - 20.8 ns
   * - copy asserted in the other domain (3 periods of that clock)
     - 62.5 ns
     - 23.4 ns
   * - far end of each crossing cleared (1 period)
     - 20.8 ns
     - 7.8 ns
   * - old request or acknowledge flushed from the receiving synchronizers
       (3 periods)
     - 23.4 ns
     - 62.5 ns
   * - total
     - 106.7 ns
     - 114.5 ns

Both resets must be held for at least 8 ``fabric_clk`` periods (166.7 ns, or
22 ``core_clk`` periods), which leaves about 50 ns over the larger total. After
a core reset the core leaves reset within three core periods, before the
fabric's copy is released, so the first transfer always finds the core running.

Modes
-----

The timed modes are ``func`` and ``shift``. In ``shift`` both clock ports are
driven by the tester at 50 ns, ``test_mode`` and ``scan_en`` are 1, and the
clock gates are open. The 16 scan chains each lie in one clock domain, so no
lockup latch is needed (the approved list has none outside the clock gate).
The split of the chains between the domains follows the flip-flop counts:
15,347 flip-flops on ``core_clk`` take chains 0 to 14, and the 301 on
``fabric_clk`` take chain 15. Each scan port is timed against the clock of its
own chain, so no functional path crosses between the domains through a scan
output. The SRAM macros are not scanned.

The chains are stitched after the final placement, each in a stripe of the
die and in order of location, so that no hop runs far. ``scan_en`` reaches
every scan flip-flop through a planned buffer tree of at most eight loads a
buffer, four levels deep, from a drive-8 buffer at its port. Case analysis
holds ``scan_en`` in both timed modes, so timing repair never sees an edge on
it, and the tree is kept from repair.


Configuration
=============

The registers with their reset values, access types and legal ranges, and the
outcome wherever two requests meet, are specified in the *Dereverberator
interface*, sections Registers and Requests that meet.


Floorplan
=========

The outline is a rectangle 1.4 times as wide as tall. ``flow/floorplan.py``
sizes the core as the cell area of the synthesized netlist, with every
flip-flop counted at its scan twin (``sdfrbpq_1`` 63.5 um2 against
``dfrbpq_1`` 49 um2), divided by 0.66, plus the macro area. The outline is
fixed at RTL freeze.

Utilization is the area of all instances, macros included, over the core
area, as the placer reports it. The requirements ask for a starting
utilization of 66%, which would take a core of 5.74 mm2. The core sized as
above starts at 78.7%, so the target is missed. The outline was frozen and
signed off at that size, and the miss is listed in ``signoff/pending`` under
``start-utilization``, which ``make check-utilization`` judges on its own.

.. list-table:: Outline of the frozen netlist at two lanes (``make floorplan``)
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - one macro, 784.48 x 191.34 um
     - 150,102 um2
   * - twelve macros
     - 1.80 mm2
   * - standard cells with scan flip-flops
     - 1.99 mm2
   * - core area, 1.99 / 0.66 + 1.80
     - 4.82 mm2
   * - starting utilization, (1.99 + 1.80) / 4.82
     - 78.7% (66% asked)
   * - core, width x height at 1.4 to 1
     - 2,596.8 x 1,856.0 um
   * - die, with 30.24 um west and east and 11.34 um north and south
     - 2,657.28 x 1,878.66 um
   * - centre column, 2,596.8 - 2 x 784.48
     - 1,027.8 um wide
   * - channel height, (1,856.0 - 6 x 191.34 - 2 x 7.56) / 3, on rows
     - 224.5 to 232.0 um

The twelve macros stand in two stacks of six, flush with the west and east
edges of the core. In each stack the macros are paired back to back, so that
every pin edge faces one of three horizontal channels, and each channel is
lined with the pin edges of two macros. The channels open into the centre
column, which holds the datapath. From north to south:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Slot
     - West stack
     - East stack
     - Orientation
   * - 0
     - ``u_pbank_0``
     - ``u_pbank_4``
     - R0, pins down into channel 1
   * - 1
     - ``u_pbank_1``
     - ``u_pbank_5``
     - MX, pins up into channel 1
   * - 2
     - ``u_pbank_2``
     - ``u_pbank_6``
     - R0, pins down into channel 2
   * - 3
     - ``u_pbank_3``
     - ``u_pbank_7``
     - MX, pins up into channel 2
   * - 4
     - ``u_gbank_0``
     - ``u_pbank_8``
     - R0, pins down into channel 3
   * - 5
     - ``u_hist``
     - ``u_gbank_1``
     - MX, pins up into channel 3

Macros that stand back to back are at least two rows (7.56 um) apart. Their
n-wells reach their edges, and the well rules want 1.8 um of p-well between
n-wells on different nets, which the first layout broke at 1.44 um.

The core edge lies 30.24 um inside the die on the west and east, 20 um more
than on the other sides. A stack can only be crossed on Metal5, so routes
between two channels of one stack run either through the centre column or
along the die edge. The extra margin gives those along the edge 42 more
tracks on each of Metal2 and Metal4, outside the rows.

Macros stay in R0 or MX so that their Metal4 supply pins are crossed by the
horizontal Metal5 straps. A macro blocks Metal1 to Metal4, so nothing routes
across a stack except on Metal5. Every path from a bank to the lanes therefore
runs along its channel, on Metal3 and Metal5, into the centre column. A
224 um channel holds 534 tracks on each of Metal3 and Metal5 at 0.42 um, for
the pins of two macros (at most 140 signal pins each, ties included).

The plan's first floorplan, four rows of three macros with the two middle rows
back to back, left the traffic between the logic bands to two vertical
channels beside the middle rows. At two lanes those channels were 150 um wide,
and global routing at placement ran 88,000 tracks over capacity on 36,700
gcell edges. The two stacks need no crossing between logic areas, and the same
netlist ran 23,000 tracks over on 1,400 edges (run record *Floorplan*).

The read-data, write-data and address registers of each macro are placed by
script in a strip of six rows along its pin edge, and the hold buffers into
the macro go in the same strip.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - north
     - AHB-Lite, ``irq_frame``, ``fabric_clk``, ``fabric_rst_n``, over the
       centre column
   * - south
     - ``core_clk``, ``core_rst_n``, test ports, under the centre column
   * - west
     - input stream, at the mouth of channel 3, beside the history bank
   * - east
     - output stream, at the mouth of the east channel 2

Metal1 to Metal5 carry signals. The grid uses Metal1 rails, Metal5 straps
(also over the macros) and TopMetal1 straps, which are the block's supply pins.
TopMetal2 is left to the chip. Static IR drop is at most 3% per rail, and the
grid stays within the LEF's DC current limits.


Timing budgets
==============

Setup and hold are met at the slow corner (1.08 V, 125 C) with 5% OCV, and
hold is also met at the fast corner. The SRAM read path binds.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Figure
     - Derivation
   * - ``A_DOUT`` to the capture flip-flop
     - about 0.33 ns for wire and skew
     - 7.8125 - 0.25 uncertainty - 6.93 (clock to ``A_DOUT`` of 6.4 to
       6.6 ns, derated 5%) - 0.3 setup
   * - flip-flop to SRAM inputs, setup
     - several ns
     - the SRAM needs at most about 1 ns on its control pins
   * - flip-flop to SRAM address and data, hold
     - up to 1.4 ns slow, 0.65 ns fast
     - reduced by the clock offset below, the rest padded
   * - input stream ports to the first flip-flop
     - about 4 ns
     - 7.8125 - 3.1 - 0.25 = 4.46 ns before derate
   * - last flip-flop to output stream ports
     - 4.06 ns
     - 7.8125 - 3.5 - 0.25
   * - AHB-Lite and ``irq_frame``, each way
     - 9.23 ns
     - 20.8333 - 11 - 0.6
   * - all ports in ``shift``
     - 39.4 ns
     - 50 - 10 - 0.6

Because 0.33 ns is left on the read path, the capture flip-flops abut the
pins and the clock tree delivers each SRAM clock pin a designed offset of
about 0.3 to 0.5 ns ahead of its registers. The same offset helps hold into
the SRAM. The remaining hold is padded in the pin strip with approved delay
cells (``dlygate4sd2_1``, ``dlygate4sd3_1``), which are counted in the cell
budget.

Every port is registered at the first or last flip-flop inside the block, and
no path runs from port to port. The gain path and the crossbar are pipelined,
and long paths found at the first placement are fixed in the RTL. The
crossings between the clocks are asynchronous. The data paths from each
transfer register are limited to one period of the receiving clock, so the
data has settled before the synchronized request is seen. Setup and hold slack
come from the placed and routed runs recorded in ``runs/``.


Approved cells
==============

Restricted Liberty and LEF are made by script from the installed PDK at build
time. Synthesis, placement, repair and the clock tree builder see only those
views. These cells are removed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Function
     - Cells (``sg13g2_`` omitted)
   * - four-input NAND, NOR, AND, OR
     - ``nand4_1``, ``nor4_1``, ``nor4_2``, ``and4_1``, ``and4_2``,
       ``or4_1``, ``or4_2``
   * - four-input mux, five-input AOI
     - ``mux4_1``, ``a221oi_1``
   * - latches (the latch inside ``lgcp`` and ``slgcp`` remains)
     - ``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``, ``dllrq_1``
   * - tri-state buffers and inverters
     - ``ebufn_2``, ``ebufn_4``, ``ebufn_8``, ``einvn_2``, ``einvn_4``,
       ``einvn_8``
   * - flip-flop with set and reset
     - ``sdfbbp_1``
   * - shortest delay cell
     - ``dlygate4sd1_1``

``buf_16`` and ``inv_16`` are kept for the clock tree only. A report script
lists every cell of every netlist and of the final layout against the list,
including clock, hold, tie and filler cells, and passes only with zero
exceptions.


Verification
============

The reference model gives the expected output of every testbench run
bit-exactly and asserts the state bounds on every update. The self-checking
testbench compares every output word against it and asserts the same bounds on
every update of the RTL.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Stimulus and checks
   * - workload
     - Back-to-back frames at one beat a cycle, then frames at the real
       64,000-cycle hop for activity. Measures the figures below.
   * - stalls
     - Random gaps in ``s_axis_tvalid`` and random ``m_axis_tready`` stalls.
   * - farpair
     - The far pair dropped to zero with a small forgetting factor until rows
       hold, then restored. The near rows must keep tracking.
   * - resets
     - Each reset alone and both together, at the minimum length, from a
       random start state, in each cycle of both handshakes, then an access in
       the first cycle after each.
   * - framing
     - ``tlast`` on beats 0, 59 and 126, and a frame without ``tlast``, each
       followed by good frames.
   * - regs
     - Reset values, access types, ERROR responses, rejected writes of 0, a
       subnormal, a negative value, NaN, infinity, 0.49 and 1.01, W1C against
       events, writes during a transfer.
   * - bandreset
     - A reset of one band and of all 32 in mid-traffic.
   * - singular
     - ``lambda = 1``, ``floor = 2^-60``, one sample of 0.5 on channel 0,
       then zeros.
   * - lambdastep
     - ``lambda = 0.99`` until rows hold, then 0.5.

The workload run reads the lane count from the identification register and
prints these figures:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Figure
     - Definition
     - Bound
   * - ``lanes``
     - ``LANES`` from the identification register
     - 2 to 4
   * - ``frame_cycles``
     - largest count, over the frames of the run, from the later of the last
       input beat of a frame and the last output beat of the frame before, to
       the frame's last output beat, with the output always ready
     - 10,000, and 21,000 / lanes (7,000 at three lanes)
   * - ``band_cycles``
     - largest interval between the starts of two consecutive bands of one
       frame, with their input already present
     - 630 / lanes (210 at three lanes)

Sign-off also checks that the macro area is at least 1,800,000 um2, which the
twelve macros give.


RTL freeze
==========

The RTL is frozen at commit ``2ebbe85``, with ``LANES`` = 2. Its synthesized
netlist has 122,422 cells, of which 15,648 are flip-flops, and 1.99 mm2 of
cells with every flip-flop at its scan twin. The outline that follows from it
is fixed:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - die
     - 2,657.28 x 1,878.66 um (4.99 mm2)
   * - core
     - 2,596.80 x 1,855.98 um, from (30.24, 11.34) um
   * - aspect ratio of the core
     - 1.40 to 1
   * - starting utilization
     - 78.7% against the 66% asked, 76.0% for the clock-gated netlist of
       1.2 and 1.3 and 76.2% for that of 1.4

A later change of the RTL needs a reason from a report, a review finding or a
failing test, and is made as an ECO on the frozen design.

Release 1.1
===========

Release 1.1 makes ``STATUS.HOLD`` an interrupt source (``IRQ_STATUS`` and
``IRQ_ENABLE`` bit 2, ``ID`` version 0x02), as the *Dereverberator interface*
describes in sections Registers and Requests that meet. The change lies in
``ahb_regs`` alone and on the fabric clock. The core domain, both crossings,
the streams and every other register keep the behaviour of 1.0.

The RTL and testbench of 1.0 stay in ``rtl/`` and ``tb/``, and the change is
kept as patches in ``eco/`` that the build applies to a copy. The patched RTL
is synthesized only as the reference for equivalence. The layout of 1.1 is
the 1.0 database with the change added as a functional ECO, so the outline,
the pins, the floorplan and the place of every 1.0 cell are those of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part of the change
     - Cells
   * - ``IRQ_STATUS.HOLD`` register and its next state
     - one scan flip-flop, seven gates
   * - ``IRQ_ENABLE.HOLD`` register and its next state
     - one scan flip-flop, three gates
   * - third term of ``irq_frame``
     - one gate
   * - read data of bit 2 and the ``ID`` version
     - fifteen gates
   * - clock of the two registers
     - one leaf buffer, where the nearest leaf of ``fabric_clk`` is full

The two flip-flops join scan chain 15, the ``fabric_clk`` chain, which grows
from 301 to 303 flip-flops.

Release 1.2
===========

Release 1.2 is the function of 1.1 implemented again for power, as a
drop-in replacement of 1.1: the same RTL (the patched copy of 1.1), ports,
registers, ``ID`` 0xDE7B0202, die, core, rows, pins and pin order, memory
places and power grid. Only the netlist and the layout change.

* Clock gates. Synthesis turns the enable of every bank of at least 8
  registers into an integrated clock gate ``sg13g2_slgcp_1`` in place of its
  multiplexer: 938 gates over 7,446 flip-flops (5,696 of them the vector
  registers), 910 on ``core_clk`` or behind the coarse band gate and 28 on
  ``fabric_clk``. The coarse gate of ``band_clk`` stays, and gates behind it
  gate within it. Each gate's test enable is on ``scan_en``, so every gate is
  open in shift and the chains are those of 1.0 in length and order of
  domains.
* Clock tree. The tree is built through the gates: each gate is a sink of
  the ungated tree, and its bank has a tree of its own behind it. The sink
  clusters are driven by drive-2 buffers.
* Timing exceptions. Layout and sign-off use the constraints of 1.0 and 1.1
  unchanged. Synthesis reads its own copy, in which the crossings are
  asynchronous clock groups and the reset ports plain inputs, because the
  synthesis gives no gate to a register that an exception reaches.

The registers that still load on every clock without an enable of their own
(the lanes' pipelines, the sequencer's pipe and flags, the crossbar's write
data) are listed with the saving that an enable would bring as candidates for
a later RTL revision (record *Power recovery*); 1.2 changes no RTL.

Release 1.3
===========

Release 1.3 is the netlist of 1.2, equal by content, laid out anew with spare
cells in its base layers, so that a small fix can later be made in the metal
layers alone. RTL, ports, registers, ``ID`` 0xDE7B0202, die, core, rows, pins
and pin order, memory places and power grid are those of 1.2. The spare cells
carry no function: every input is on a tie cell, every output is open, and
their flip-flops sit behind a clock gate whose enable is tied low.

Fixes in the metal layers
-------------------------

A metal-only change is expected in the control logic, where a wrong decode,
enable or flag is most likely to be found after tape-out. The datapath (lanes,
reciprocal arithmetic, crossbar and memories) is too wide for a fix of a few
gates.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Unit
     - Likely fix
     - Cells
   * - register slave (``ahb_regs``, ``fabric_clk``)
     - a new status or interrupt bit, a changed address or ``hsize`` decode,
       a read-data bit
     - flip-flop with reset on ``fabric_clk``, NAND, NOR, AOI, OAI, MUX
   * - status and configuration crossings
     - an acknowledge or request inverted or held one cycle longer
     - flip-flop, inverter
   * - input and output framers
     - a changed ``tready``, ``tvalid`` or ``tlast`` condition, a count
       compared one beat earlier
     - NAND, NOR, AOI, OAI, flip-flop
   * - band sequencer
     - a changed start, stall or enable term of a band or phase, a flag
       re-timed by one cycle
     - AOI, OAI, MUX, flip-flop on ``core_clk``
   * - gain and reciprocal control
     - a valid or select re-timed by a cycle or inverted
     - flip-flop, inverter, MUX
   * - any unit
     - a buffer or an inverter pair on a late net, a changed constant
     - buffer, two inverters, tie cells

Spare islands
-------------

Every island holds the same 15 cells, all from the approved list, in two rows
of 35.04 um.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_slgcp_1``
     - 1
     - clock gate of the island's flip-flops, clock from a leaf of the
       ``core_clk`` or ``fabric_clk`` tree, enable and test enable tied low
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the design's scan flip-flop with reset, for a new or re-timed
       register; reset tied high, data, scan data and scan enable tied low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - decodes and enables
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - set and clear terms, changed enables
   * - ``sg13g2_mux2_1``
     - 1
     - read data or select
   * - ``sg13g2_inv_1``
     - 2
     - inverted control, inverter pair on a late net
   * - ``sg13g2_buf_2``
     - 1
     - buffer on a late or long net
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - tie-offs of the island, each within the fanout limit of 8, and
       constants for a change

The islands are placed by region, from the die, rows, memories, channels and
keep-outs. A cell of the control logic must lie within 200 um (Manhattan) of
the centre of an island, so that a change does not need a long new wire.

* Centre column: 46 islands in 13 staggered rows of four and three, from 15 um
  inside the memory
  keep-outs and the core edges.
* Channels: six islands on the centre line of each of the six channels, clear
  of the six-row pin strips along the memory edges, where the capture
  registers are placed at their pins, and of the macro halos.
* Control logic: two islands beside the register slave under the north pins,
  on ``fabric_clk``, and two beside the band sequencer, placed from the
  centres of those units in the 1.2 layout.

That gives 86 islands, 84 on ``core_clk`` and 2 on ``fabric_clk``, with
22,158 um2 of cells, 1.05% of the placed standard-cell area of 1.2. Every
point of the core outside the keep-outs lies within 183 um of an island's
centre. ``flow/spare_plan.py`` derives the plan, and ``flow/spare_islands.json``
holds it.

The island sites are held by placement blockages through global placement.
The cells are made after global placement, scan stitching and the scan-enable
tree, and before the clock tree, so the stitcher never sees them and no spare
flip-flop is on a scan chain. The spare gates and tie cells are kept from
repair; the clock gates and flip-flops are left free for the tree builder.

The island clock gates are taken off the clock before the tree is built and
then each is connected to the nearest leaf net of its clock that drives fewer
than 8 clock pins. As sinks of the tree builder they drew a leaf buffer each
and raised the clock network's power by about 1.5 mW, against a budget of
0.3 mW for the spares. On the core clock the nearest leaf is one of the band
clock, behind the coarse gate, or one of the free-running tree, and
``build/spare/cts/reports/spare_clock.txt`` lists the leaf of every island.
The island's flip-flops therefore share the clock of the logic around them:
the band clock in the band core, the free-running clock near the framers, the
crossings and the register slave.

Using a spare
-------------

A metal-only change connects the spare cells it needs and re-ties their inputs.
For a new register, the island's clock gate gets its enable from the new
logic, or from the island's ``sg13g2_tiehi`` where the register loads on
every cycle, and the flip-flop's ``RESET_B`` moves from the tie cell to the
reset of its domain. Scan data and scan enable stay tied low, so a register
added in metal is not on a scan chain and is not covered by the scan test.
A spare flip-flop on ``core_clk`` must not take a ``fabric_clk`` bit, and one
behind the band gate must not take a register that clocks while the core is
idle: the two islands beside the register slave are on ``fabric_clk``, and the
leaf list shows which core islands are free-running.

Release 1.4
===========

Release 1.4 repairs two faults of the function of 1.1, which 1.2 and 1.3 lay
out, and changes nothing else at the ports: ``ID`` version 0x03
(0xDE7B0302).

* State bounds. The gain margin ``g`` of step 9 and the off-diagonal factor
  ``beta`` of steps 12 and 13 keep P positive definite and within its bounds
  (see `State bounds`_). On the test vectors at the reset values the
  outputs differ from those of 1.1 by a few LSB (64 at most, on loud input
  near full scale), and by up to 2,347 LSB at ``lambda`` 0.5 and 0.75, where
  the update of 1.1 came close to losing positive definiteness.
* Band reset status. A frame done clears a ``BAND_RESET`` bit only where no
  newer request for the band waits unsent, in a transfer that the status has
  not seen, or in the core (see `Crossings`_). Before, it cleared the bit of
  every band that the frame applied.

The RTL and testbench of 1.0 stay in ``rtl/`` and ``tb/`` and the patches of
1.1 in ``eco/``. The repair is kept as two further patches in ``fix/``, which
the build applies to a copy after those of 1.1, and its test vectors are in
``tests/cases_fix/``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Part of the change
     - Hardware
   * - ``m = fmax(lamL, fmul(rex, g))`` before the adder of ``a``
     - an exponent decrement and a 31-bit compare in ``gain_unit``
   * - ``sinv_beta`` once a frame
     - one multiplier of the gain path, 32 flip-flops
   * - scale operand ``beta`` or ``sinv_beta`` off the diagonal
     - a flag from ``band_sequencer`` and a wider operand multiplexer
   * - held requests and the transfer number in the status transfer
     - 34 flip-flops in the transfer register, two in the core
   * - transfer number and the band bits not yet seen by a status
     - 34 flip-flops in ``ahb_regs``, two bits more in the transfer register

The change reaches the datapath and adds 108 flip-flops and about 1,070
cells, more than the spare cells of 1.3 hold, so 1.4 is a new layout rather
than a metal-only change: the repaired RTL is synthesized with the clock gates
of 1.2 and placed and routed anew with the spare islands of 1.3, in the same
die, core, rows, pins, pin order, memory places and power grid.
