=====================
Release 1.4 repairs
=====================

Release 1.4 repairs two faults of the function of 1.1, which 1.2 and 1.3 lay
out: the RLS update could leave P indefinite and break its bounds for legal
input, and a frame done could clear a ``BAND_RESET`` bit that a newer request
still needed. This record covers both faults, the tests that show them, the
repairs, the new layout and its sign-off (*Dereverberator specification*,
sections State bounds, Crossings and Release 1.4).

State bounds
============

With ``LAMBDA`` 0x3F000000 (0.5) and ``FLOOR`` at its reset value, a hand-made
sequence of 26 band-0 frames (full-scale, small and silent samples) followed
by 20 frames of ordinary input drove the model of 1.1 out of its bounds. P of
band 0 stopped being positive definite at frame 4, with a smallest eigenvalue
of -8.1e-7 against a largest of 32. No later sample excited that direction, so
every update scaled it by ``sinv`` = 2, and it reached -68 at frame 24. Frame
25 has ``y`` = 0, so ``lamL`` = 2^-21, ``rex`` rounded to 0 or below and was
clamped, ``a`` = ``lamL`` and ``k = u * 2^21``, and the update wrote
``|P(0, 1)|`` = 3.3e9. The RTL of 1.1 follows the model word for word, and in
the ordinary frames after it band 0 saturated. Random sequences broke a bound
at ``lambda`` 0.9375 with ``FLOOR`` at reset and at the reset ``lambda`` with
``FLOOR`` 2^-60, and a steady tone at the reset values made P indefinite after
about 4,000 frames.

The cause is the algorithm. In FP32 the rank-one downdate ``P - k u^H`` with
``lamL`` far below ``rex`` removes almost all of P along x, and rounding alone
can leave it indefinite. The floor D on the diagonal and the clamp of ``rex``
hid the loss without preventing it. A direction that every update excites
keeps shrinking while the others grow by ``1/lambda``, and once the condition
number passes about 2^24 rounding breaks P whatever the margin.

The repair has two parts, both in the specification, the model and the RTL:

* ``m = fmax(lamL, fmul(rex, 2^-8))`` and ``a = fadd(m, rex)`` (step 9), so the
  downdate removes at most 256/257 of P along x.
* The off-diagonal elements are scaled by ``beta = 1 - 2^-12`` as well
  (``sinv_beta = fmul(sinv, beta)`` once a frame, steps 12 and 13), which
  stores ``beta M + (1 - beta) diag(M)`` and keeps the unit-diagonal form of
  P at least 2^-12 from singular.

The margin alone did not hold: the steady tone and a constant input on the
rear pair still broke P (at frames 44 and 9 with the margin, 98 and 2
without). The choice of ``g`` and ``beta`` and the FP32 bound behind it are
derived in section State bounds, which also says what rests on the searches.
The model now asserts positive definiteness on every update with a float64
Cholesky factorization.

.. list-table:: Model tests, ``python3 model/test_model.py``
   :header-rows: 1
   :widths: 28 36 36

   * - Test
     - Model of 1.1
     - Repaired model
   * - ``test_wear``, the sequence above
     - fails: P not positive definite at frame 4
     - passes, the margin acts in 41 of 46 updates, no band-0 word saturated
   * - ``test_random_sequences``, 4 sequences of 300 frames at each of five
       configurations and one of 1,000 at the reset values
     - fails: 16 of 21 sequences, the first at frame 2
     - passes, smallest pivot ratio 3.4e-3 (34 to 44 s)
   * - ``test_steady_excitation``
     - fails at frames 98 and 2
     - passes
   * - the same three at full size (``MODEL_SEARCH=full``): 200 sequences
       of 300 frames at ``lambda`` 0.5, 0.9375 and 0.998 with ``floor``
       2^-60 and at 0.5 and 0.9375 at reset, 100 of 1,000 at the reset
       values, tones of up to 9,000 frames
     - not run
     - pass, in 13 minutes on three processes, smallest pivot ratio 5.8e-4
       (0.5, 2^-60)

On the vectors of the earlier cases, regenerated into ``tests/cases_fix`` with
the same inputs, the Q1.15 outputs change as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 26 30 24

   * - Case
     - Margin acted
     - Words changed
     - Largest change
   * - ``workload``
     - 10 of 256 updates
     - 16 of 512
     - 3 LSB
   * - ``stalls``, ``framing``, ``bandreset``
     - 0, 16 and 1 updates
     - 2, 7 and 1
     - 1 LSB
   * - ``regs``, ``resets``
     - 0 and 3 updates
     - 0
     - 0
   * - ``floor``
     - 0 of 256
     - 94 of 512
     - 4 LSB
   * - ``singular`` (``lambda`` 1, ``floor`` 2^-60)
     - 4 of 384
     - 14 of 768
     - 17 LSB
   * - ``loud`` (0.95 of full scale)
     - 24 of 512
     - 474 of 1,024
     - 64 LSB
   * - ``farpair`` (0.5)
     - 708 of 960
     - 346 of 1,920
     - 2,347 LSB
   * - ``lambdastep`` (0.75, then 0.5)
     - 214 of 1,632
     - 1,116 of 3,264
     - 1,694 LSB

The large changes are at ``lambda`` 0.5 and 0.75, where the update of 1.1 came
within a pivot ratio of about 4e-6 of losing positive definiteness. At 0.5 the
rows of the active channels now also reach H at times and are held, which the
``farpair`` case shows after the far pair returns.

Band reset status
=================

Once frame t has started with a reset of band b, a second request for b waits
in the core for frame t+1. At frame t's done the status carried the bands that
frame t applied, and the fabric cleared every one of them, so bit b read 0
from then on although frame t+1 still reset the band. The same cause cleared
a request that was unsent or in an open transfer at that moment.

Each status now carries the bands that the core still holds and the two-bit
number of the last configuration transfer it has taken, and the fabric keeps
the band bits of every transfer that no status has seen yet. A frame done
clears only the bands that it applied and that are neither held, unsent nor
in an unseen transfer. A first version of the repair passed the transfer
number to the status combinationally in the cycle of a take, which the
crossing check of the sign-off flagged as 34 unlisted crossings from the
configuration transfer into the status transfer. The status now takes the
registered number and held bands alone. A status loaded in the cycle of a take
then shows the old number, and the fabric keeps the new bands as unseen.

The bench plays case ``rerequest`` inside the ``bandreset`` run and writes
each re-request at one of three moments around the done of the frame before
(*Release 1.4 patches*, ``fix/README.rst``). Over seeds 1 to 16:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - ``bandreset`` run
   * - 1.1 (``ID`` check set to 0x02)
     - fails for every seed, bit 7 at count 3 or bits 20 and 21 at count 6
   * - 1.4 without the unseen-transfer term
     - fails for 10 seeds, seed 1 among them
   * - 1.4 without the held term
     - fails for 12 seeds, seed 1 among them
   * - 1.4
     - passes for every seed; 8,345 reads of ``BAND_RESET`` judged, none
       wrong

Layout
======

The repair reaches the datapath and adds 108 flip-flops and about 1,070 cells
(106,776 at synthesis against 105,704 for 1.2), more than the spare islands of
1.3 hold, so 1.4 is a new run rather than a metal-only change. ``make
fix-finish`` synthesizes the repaired RTL with the clock gates of 1.2 (946
gates) and lays it out as 1.3 was laid out, with the same 86 spare islands,
in the outline read back from the 1.0 final DEF.

.. list-table:: Flow figures, the flow's own extraction
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Final global route
   * - repair-1, transfer number passed through
     - +0.23 (gain path multiplier)
     - +0.16
     - not kept
   * - repair-2, tree skew limit 0.15 ns, first sign-off run
     - +0.58
     - +0.16
     - 131 gcell edges over the adjusted capacity, all with free tracks
   * - repair-3, tree skew limit 0.3 ns (section Clock tree), the layout
       signed off
     - +0.50
     - +0.16
     - 136 edges, all with free tracks
   * - 1.3 (release run)
     - +0.49
     - +0.17
     - 154 edges

repair-1 was laid out before the crossing check flagged the transfer number
(section Band reset status). repair-2 took the final RTL and was laid out
twice, from the 1.1 and from the 1.0 final DEF for the outline, with the same
figures. repair-3 is repair-2 with the clock tree built anew at a looser skew
limit, from the same placement. It places 138,147 cells without fillers
(repair-2: 138,618; 1.3: 138,145). The pictures show the routed layout of
repair-3 and the congestion of its final global route.

.. image:: fix_routed.png
   :width: 720

.. image:: fix_congestion_final.png
   :width: 360

Clock tree
==========

The first sign-off run of 1.4 (repair-2, section Sign-off) missed the power
goal by 0.37 mW, and the excess lay in the clock trunks. The tree stage's log
told why: at the skew limit of 0.15 ns, which 1.0 to 1.3 use, the tree
builder kept 252 ps back for what cells, legalizing and routing may add, so
the reserve took up the whole limit (its message CTS-0911, which names about
0.31 ns as a limit that leaves room), and it balanced the 1.4 placement as
far as it could. The final skew of the registers was 0.355 ns at the slow
corner all the same.

The tree was built again on the same placement in a scratch session with
the stage's script and limits of 0.25, 0.3 and 0.35 ns. All three gave one
and the same tree. Its clock power was estimated with OpenROAD's
``report_power`` on the tree stage's database (estimated wires, typical
Liberty), with the activity of the clock ports and of the 1,033 clock gates'
outputs taken from the workload run of the first sign-off run: 7.30 mW
against 8.19 mW for the tree of repair-2. The flow of 1.4 builds its tree at
0.3 ns (``FIX_CTS_MAX_SKEW`` in ``flow/fix.mk``); 1.0 to 1.3 keep 0.15 ns, and
``make finish`` rebuilt the 1.0 final DEF equal by content to its release's
(``fc4717bc``) after the change of ``flow/cts.tcl``.

.. list-table:: Clock trees of 1.3 and 1.4 (``make fix-clock-report``, flow
                extraction; latency and skew over the registers)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.3 (release run)
     - 1.4, repair-2 (limit 0.15 ns)
     - 1.4, repair-3 (limit 0.3 ns)
   * - ``core_clk`` buffers: drive 16 / 8 / 4 / 2
     - 784 / 360 / 48 / 2,580
     - 362 / 438 / 36 / 2,955
     - 619 / 319 / 108 / 2,587
   * - ``core_clk`` levels of buffers
     - 14
     - 14
     - 12
   * - ``core_clk`` latency, mean, slow / fast (ns)
     - 2.134 / 0.929
     - 2.288 / 0.990
     - 1.980 / 0.860
   * - ``core_clk`` skew, slow / fast (ns)
     - 0.394 / 0.155
     - 0.355 / 0.162
     - 0.356 / 0.146
   * - ``fabric_clk`` buffers: drive 16 / 8 / 4 / 2
     - 26 / 6 / 8 / 29
     - 32 / 18 / 33 / 79
     - 23 / 14 / 25 / 73
   * - ``fabric_clk`` latency, mean, slow (ns)
     - 0.787
     - 0.905
     - 0.782
   * - ``fabric_clk`` skew, slow / fast (ns)
     - 0.082 / 0.036
     - 0.046 / 0.027
     - 0.088 / 0.039
   * - tree at the tree stage: ``core_clk`` buffers, skew, wire
     - 3,760, 176 ps, 356,848 um
     - 3,779, 130 ps, 368,098 um
     - 3,621, 185 ps, 347,279 um
   * - clock gating checks, worst setup / hold slack, slow (ns)
     - +1.36 / +0.72
     - +1.39 / +0.75
     - +1.15 / +0.77

The looser limit gave a tree two levels shallower and 0.31 ns earlier at the
slow corner, with the same final skew of the registers. The ``fabric_clk``
tree, which gained 36 registers in 1.4, still has 135 buffers against 69 in
1.3.

Sign-off
========

Three recorded runs of ``signoff run signoff/dereverb-fix.toml -j 8
--record`` were made on 1.4, each against the patched copy of ``fix/`` and
the locked limits of 1.3.

The first, on repair-2 at commit ``78a27f5`` (the documents of this record
aside), ended with::

    SIGNOFF FAIL dereverb-fix (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
    FAIL  goals        7 of 8 items passed
            fail power_mw: 28.37 (at most 28)

Per instance against the release run of 1.3, the datapath and the registers
differed by less than 0.2 mW; the rest lay in the clock trunks, which section
Clock tree traces to the skew limit of the tree stage. The miss was listed in
``signoff/pending`` under ``dereverb-fix:goals:power_mw``.

The second, on repair-3 at commit ``c6f8105``, read 27.457 mW and passed the
power goal, and failed only on that pending row, which no longer had a miss
under it (``goals``: "nothing fails under the pending row
dereverb-fix:goals:power_mw: remove the row"). Commit ``fc36a3c`` removes the
row, and the third run, on the same layout at that commit, ended with::

    PASS  power        4 of 4 items passed, 1008 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS dereverb-fix: 30 passed; not applicable: rebuilt, levels, faults, record

Its ``report.json`` gives the power check's total as "27.46 mW on the run
test=workload, mode func, corner typ_1p20V_25C".

Every check passed: lock, design, size, structure, crossings (with the
transfer number listed as qualified), bench (12 runs), coverage (97.71% of
lines, 97.94% of branches), mutants (27 of 30, 19 of 20 in control), gatesim,
equiv and rtl (15,759 registers' next states equal to the synthesized
netlist), frozen (pins, pin order and outline of
the 1.0 final DEF), placement, macros, grid, routing, antenna, power, ir, drc
(590 rules, no marker), lvs (231,503 instances, 137,334 nets and 197 ports
compared), corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals (8 of 8). The run wrote the 19 figures of
``dereverb-fix`` into ``runs/signoff.csv``, in place of those of the first
run. The second and third runs gave the same figures.

.. list-table:: Sign-off figures (third run on repair-3; first run on
                repair-2; release run of 1.3)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.4, repair-3
     - 1.4, repair-2
     - 1.3
   * - setup slack, func, slow corner
     - +0.452 ns
     - +0.395 ns
     - +0.405 ns
   * - hold slack, fast corner
     - +0.163 ns
     - +0.168 ns
     - +0.171 ns
   * - power on the workload run, typical corner
     - 27.46 mW
     - 28.37 mW
     - 27.57 mW
   * - of it in the clock network (the power check's clock group)
     - 6.93 mW
     - 7.81 mW
     - 7.10 mW
   * - static IR drop, worst rail
     - 0.052%
     - 0.049%
     - 0.057%
   * - port skew, ``core_clk``, func, slow corner
     - 0.172 ns
     - 0.202 ns
     - 0.204 ns
   * - cells placed
     - 138,147
     - 138,606
     - 138,145

The tree at 0.3 ns takes 0.91 mW off the first run's power, 0.88 mW of it in
the clock network, and 1.4 ends 0.11 mW under 1.3. Setup gains 57 ps. Hold at
the fast corner loses 5 ps; its worst path is now a scan path between two
bits of the core's register of unsent bands (``bands_unsent``).

Own checks
==========

On repair-3 (``make own-checks-fix``, then ``check-grid`` and
``check-margin`` on the third sign-off run's extraction, the two cases that
must fail, and ``make fix-check-check-utilization``):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - ``check-floorplan``
     - 19 of 19; the farthest logic cell 183.1 um from an island
   * - ``check-layout``
     - 13 of 13; 0 router markers, 0 unrouted nets, flow slack +0.50 ns
       setup and +0.16 ns hold
   * - ``check-cells``
     - APPROVED CELLS PASS on the synthesized, placed, clock-tree and final
       layouts
   * - ``check-scan``
     - 16 chains, 15,758 flip-flops, 2,120 shifts; 172 spare flip-flops off
       the chains
   * - ``check-xprop``
     - RTL and final netlist pass; ``ID`` reads 0xDE7B0302
   * - ``check-antenna``
     - 31 rules of the strict deck, 0 markers
   * - ``equivalence``
     - EQUIVALENT against the gated netlist and the patched RTL
   * - ``check-views``
     - VIEWS CHECK PASS; interfaces within 3.9 ps of flat timing, clock
       insertion of the models within 3.5 ps of flat timing
   * - ``check-grid``, ``check-margin``
     - 18 of 18 (Metal1 0.110 of 1.0 mA/um); 0 pins over 80% of their slew
       or load limit
   * - ``fix-island-off``, ``fix-sce-off``
     - the floorplan check fails without ``spare_40`` and the shift test
       with the ``SCE`` of ``clockgate$_100`` tied low, as they must
   * - ``check-utilization``
     - fails as listed: 78.7% at RTL freeze, 76.2% for this netlist

CI
==

``.ci/run`` on a clean clone at commit ``1feaa20``, with an empty ``HOME`` and
at a lower CPU priority beside the release run of 1.3, ended with
``ci: done`` and status 0 after 1,849 s (31 minutes). It built 1.0 and 1.4
through detailed routing and passed every own check of both, with
``start-utilization`` failing as listed. At commit ``9630bc3``, which adds this
record, the same run alone on the machine ended with ``ci: done`` and status 0
after 1,694 s (28 minutes, against an aim of 30). At commit ``c6f8105``,
which builds the 1.4 tree at 0.3 ns, it ended with ``ci: done`` and status 0
after 1,777 s (30 minutes), at a lower CPU priority beside the layout build
and the own checks of repair-3.

Not run
=======

The release run of 1.4 is in the record *Release 1.4 sign-off*. The survivors of the mutant draw and their
reasons are listed in ``fix/README.rst``. The testbench compares the stream in
Q1.15 and not the FP32 values inside.
