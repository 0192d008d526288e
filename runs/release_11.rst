====================
Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone at the release
commit ``f45fd9c``, beside a copy of the locked limits so that the lock check
ran, with its own build folder and an empty ``HOME``. It rebuilt the 1.0
layout, the 1.1 ECO on it (``make hold-layout`` and what follows it), both
GDS files and both sets of hand-off views, then ran the sign-off command
whole with ``-j 8`` and the release bars on ``signoff/dereverb.toml`` (1.0)
and then on ``signoff/dereverb-eco.toml`` (1.1), with ``check-grid`` and
``check-margin`` after each, and every own check of both layouts beside them.
``make`` started at 01:16 UTC and ended with status 0 at 03:07 UTC, 111
minutes later. The command's verdicts::

    SIGNOFF PASS dereverb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dereverb-eco: 31 passed; not applicable: rebuilt, levels, faults

The rebuilt final DEF of 1.0 is the same by content as that of run
closure-5 and of release 1.0 (SHA-256 ``fc4717bc5e64925e...``), and the ECO's
final DEF is the same by content as that of the recorded run (record *HOLD
interrupt ECO*, SHA-256 ``c57c17167e717a59...``). The release bars allow no
open item. The record check compared each configuration's 21 figures with
its row set in ``runs/signoff.csv``, written by the ``--record`` run at
commit ``e65592a``: 21 of 21 within their bounds for each, every one equal.
The commits between the recorded run and this one change no input of the
layout or of the sign-off configurations: they hold documents, the views'
standalone constraints record, and the proof of the ``fetch_par`` mutant in
``tests/proofs`` with its lines in ``make test``.

Sign-off of 1.1
===============

``signoff/dereverb-eco.toml`` on the ECO layout, against the patched copy's
RTL and testbench:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Verdict
     - Figures and items
   * - lock, design, size, structure
     - pass
     - 114,607 cells without buffers and ties in the reference synthesis of
       the patched RTL (122,645 with them), 15,650 registers
   * - frozen, goals
     - pass
     - pins, pin order, outline and placement of the 1.0 final DEF
       unchanged; 0 cells moved (at most 0), 29 added (at most 29), 0
       removed, 0 resized, 91 nets rerouted (at most 110); die 4,992,126
       um2 of at most 4,992,200, aspect 1.414
   * - record
     - pass
     - 21 of 21 figures as recorded
   * - bench, coverage, mutants
     - pass
     - 12 runs of the patched bench, frame 8,521 cycles and band 237
       cycles; 97.65% of lines (914 of 936) and 97.63% of branches (454 of
       465); mutants 30 of 30 and 19 of 20
   * - gatesim
     - pass
     - 24 of 24 runs on the synthesized and the final netlist
   * - equiv, rtl
     - pass
     - 15,651 of 15,651 registers' next states equal to the synthesized
       netlist; rtl: 965 of 50,429 compare points rest on 20,000 random
       cycles, 0 differences in 64 random runs
   * - crossings
     - pass
     - none unlisted
   * - placement, macros, grid, routing, antenna
     - pass
     - 143,012 cells placed (142,983 in 1.0); 0 of 142,192 signal nets
       open, 0 router rule violations, 0 shorts
   * - corners, parasitics, sdc, constrained, exceptions, clocks
     - pass
     - 17 exceptions covering 453 endpoints (451 in 1.0); 69,017
       endpoints timed (69,005 in 1.0)
   * - electrical
     - pass
     - worst slew 0.2527 of 0.5952 ns and worst load 23.02 of 64 fF, both
       on memory pins of ``u_pbank_8``; fanout 8 of 8; as in 1.0
   * - power, ir
     - pass
     - 42.20 mW on the workload run at the typical corner (42.18 mW in
       1.0), 11.53 mW of it in the clock network; static drop 0.079% on
       VDD (0.95 mV) and 0.060% on VSS (0.72 mV)
   * - drc
     - pass
     - 590 rules of the kit's main decks, no marker
   * - lvs
     - pass
     - 237,577 instances, 142,210 nets and 197 ports compared; no open,
       short or port fault; the memories as black boxes

Worst slack by mode and corner, from the command's own extraction (ns), the
same in both configurations and the same as at release 1.0::

    func  slow_1p08V_125C  setup  0.501   hold 0.385
    func  typ_1p20V_25C    setup  2.152   hold 0.215
    func  fast_1p32V_m40C  setup  2.825   hold 0.104
    shift slow_1p08V_125C  setup 31.169   hold 0.385
    shift typ_1p20V_25C    setup 34.335   hold 0.215
    shift fast_1p32V_m40C  setup 36.096   hold 0.104

Sign-off of 1.0 in the same run
===============================

``signoff/dereverb.toml`` on the rebuilt 1.0 layout passed 30 checks with
the figures of the record *Release sign-off*: the same 12 slacks, 142,983
cells placed, 0 router violations, 42.18 mW, 590 DRC rules without a
marker, LVS of 237,585 instances and 142,181 nets, 964 of 50,423 compare
points on random cycles, mutants 30 of 30 and 19 of 20, coverage 97.6% and
97.6%, and the record check 21 of 21 equal to the row set of
``dereverb``.

Own checks
==========

In the same ``make``, on both layouts:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - 1.0 layout
     - 1.1 layout
   * - ``check-floorplan``
     - 15 of 15 passed
     - 15 of 15 passed (on the placed 1.0 database, which the ECO keeps)
   * - ``check-layout``
     - 13 of 13 passed; router markers 0
     - 13 of 13 passed; router markers 0
   * - ``check-cells``
     - 0 exceptions on the synthesized, placed, clock-tree and final
       layouts
     - 0 exceptions on the patched reference netlist, the placed and
       clock-tree 1.0 layouts and the final ECO layout
   * - ``check-scan``
     - 16 chains, 15,648 flip-flops (fabric_clk chain 301), 2,112 shifts
     - 16 chains, 15,650 flip-flops (fabric_clk chain 303), 2,112 shifts
   * - ``check-xprop``
     - RTL and final netlist pass; ``ID`` reads 0xDE7B0102
     - RTL and final netlist pass; ``ID`` reads 0xDE7B0202
   * - ``check-antenna``
     - 31 rules of the strict deck, 0 markers
     - 31 rules of the strict deck, 0 markers
   * - ``equivalence``
     - EQUIVALENT: final against synthesized netlist, and against the RTL
     - EQUIVALENT: final ECO netlist against the patched reference
       netlist, and against the patched RTL
   * - ``check-views``
     - pass; every interface within 5.3 ps of flat timing; six standalone
       SDC files read alone; 195 of 195 ports and 2 supplies in the LEF
     - pass, with the same figures
   * - ``check-grid``
     - 18 of 18 passed; Metal1 0.116 of 1.0 mA/um
     - 18 of 18 passed; Metal1 0.116 of 1.0 mA/um
   * - ``check-margin``
     - 0 pins over 80% of their slew or load limit
     - 0 pins over 80% of their slew or load limit

Not run
=======

The command leaves out the kit's extra DRC rules at a release of over
10,000 cells; they ran once on the 1.0 layout (record *Closure*, 862 rules,
no marker) and were not run on the ECO layout. Density is not checked, and
the memories are black boxes in DRC and LVS, as at release 1.0 (*Release
notes*, Known limitations). ``make test``, with the ``fetch_par`` proof, is
not part of ``make signoff``; it ran in CI at the release commit (11 of 11
passed).

After this run only documents changed.
