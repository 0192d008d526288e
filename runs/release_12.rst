====================
Release 1.2 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone at the release
commit ``9d8cbe1``, beside a copy of the locked limits so that the lock check
ran, with its own build folder and an empty ``HOME``. It rebuilt the 1.0
layout, the 1.1 ECO on it, the 1.2 layout in the frozen 1.1 outline, the
three GDS files and the three sets of hand-off views, then ran the sign-off
command whole with ``-j 8`` and the release bars on ``signoff/dereverb.toml``
(1.0), ``signoff/dereverb-eco.toml`` (1.1) and ``signoff/dereverb-lp.toml``
(1.2) in turn, with ``check-grid`` and ``check-margin`` after each, and every
own check of the three layouts in the other parallel slots. ``make`` started
at 11:59:46 UTC and ended with status 0 at 15:03:44 UTC, 11,038 s (184
minutes) later. The command's verdicts::

    SIGNOFF PASS dereverb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dereverb-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dereverb-lp: 31 passed; not applicable: rebuilt, levels, faults

The release bars allow no open item, and ``signoff/pending`` is empty. The
three rebuilt final DEFs are the same by content as those of their releases
and recorded runs (SHA-256 prefixes)::

    1.0  build/flow/finish/dereverb.def      fc4717bc5e64925e  (release 1.0, run closure-5)
    1.1  build/hold_irq/finish/dereverb.def  c57c17167e717a59  (release 1.1, record HOLD interrupt ECO)
    1.2  build/lp/finish/dereverb.def        b191f1b8371a5a7f  (recorded run of record Power recovery)

The record check of each configuration passed 21 of 21 items: its 19
figures against its row set in ``runs/signoff.csv``, each equal at the six
significant digits of the row (1.2's rows from the ``--record`` run at commit
``e1b9822``), and none missing either way. The commits between that recorded
run and the release commit (``9d46a91``, ``9ea4380``, ``9d8cbe1``) change no
input of the layouts or of the three configurations: they hold documents,
pictures, the 1.2 rows of ``runs/signoff.csv`` written by the recorded run,
and ``signoff/dereverb-lp-extra.toml``, which no make target reads.

Sign-off of 1.2
===============

``signoff/dereverb-lp.toml`` on the 1.2 layout, against the patched copy's
RTL and testbench, with the locked limits of 1.0 and ``power_mw`` at most
28.0:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Verdict
     - Figures and items
   * - lock, design, size, structure
     - pass
     - 105,704 cells in the synthesized netlist, 100,667 without buffers and
       ties; 15,650 registers
   * - frozen, goals
     - pass
     - pins, pin order and outline of the 1.1 final DEF unchanged; die
       4,992,126 um2 of at most 4,992,200, aspect 1.414; ``power_mw``
       27.273 of at most 28
   * - record
     - pass
     - 21 of 21 items; every figure as recorded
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
     - 15,651 of 15,651 registers' next states and 15,650 of 15,650
       clocks and edges equal to the synthesized netlist, through the clock
       gates; rtl:
       965 of 50,429 compare points rest on 20,000 random cycles, 0
       differences in 64 random runs
   * - crossings
     - pass
     - none unlisted
   * - placement, macros, grid, routing, antenna
     - pass
     - 132,049 cells placed; 0 of 131,230 signal nets open, 0 router rule
       violations, 0 shorts
   * - corners, parasitics, sdc, constrained, exceptions, clocks
     - pass
     - 17 exceptions covering 453 endpoints, each with its reason; 70,811
       endpoints timed; port skew 0.177 ns of 0.5 (core_clk, slow); clock
       slew 109.3 of 150 ps
   * - electrical
     - pass
     - worst slew 0.2342 of 0.5952 ns (``u_gbank_1`` write enable) and
       worst load 24.36 of 64 fF (``u_pbank_2`` data output), slow corner;
       fanout 8 of 8
   * - power, ir
     - pass
     - 27.27 mW on the workload run at the typical corner (1.1: 42.20),
       7.03 mW of it in the clock network; static drop 0.041% on VDD (0.489
       mV) and 0.039% on VSS (0.465 mV)
   * - drc
     - pass
     - 590 rules of the kit's main decks, no marker
   * - lvs
     - pass
     - 229,195 instances, 131,248 nets and 197 ports compared; no open,
       short or port fault; the memories as black boxes

Worst slack by mode and corner, from the command's own extraction (ns), the
same as in the recorded run::

    func  slow_1p08V_125C  setup  0.353   hold 0.414
    func  typ_1p20V_25C    setup  2.152   hold 0.249
    func  fast_1p32V_m40C  setup  2.962   hold 0.142
    shift slow_1p08V_125C  setup 32.161   hold 0.414
    shift typ_1p20V_25C    setup 34.938   hold 0.249
    shift fast_1p32V_m40C  setup 36.506   hold 0.142

Sign-off of 1.0 and 1.1 in the same run
=======================================

``signoff/dereverb.toml`` on the rebuilt 1.0 layout passed 30 checks and
``signoff/dereverb-eco.toml`` on the rebuilt ECO layout 31, with the figures
of the records *Release sign-off* and *Release 1.1 sign-off*: the same 12
slacks (setup +0.501 ns, hold +0.104 ns), 42.18 and 42.20 mW, 590 DRC rules
without a marker, the ECO's goals (0 cells moved, 29 of at most 29 cells
added, 91 of at most 110 nets rerouted), and the record check 21 of 21 for
each against the row sets of ``dereverb`` and ``dereverb-eco``.

Own checks
==========

In the same ``make``, on the three layouts:

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Check
     - 1.0 layout
     - 1.1 layout
     - 1.2 layout
   * - ``check-floorplan``
     - 15 of 15 passed
     - 15 of 15 passed
     - 15 of 15 passed, with the outline read from the 1.1 final DEF
   * - ``check-layout``
     - 13 of 13 passed; router markers 0
     - 13 of 13 passed; router markers 0
     - 13 of 13 passed; router markers 0
   * - ``check-cells``
     - APPROVED CELLS PASS on the synthesized, placed, clock-tree and final
       layouts
     - APPROVED CELLS PASS on the patched reference netlist and the final
       ECO layout
     - APPROVED CELLS PASS on the synthesized, placed, clock-tree and final
       layouts, the clock gates included
   * - ``check-scan``
     - 16 chains, 15,648 flip-flops, 2,112 shifts
     - 16 chains, 15,650 flip-flops, 2,112 shifts
     - 16 chains, 15,650 flip-flops, 2,112 shifts through the gates
   * - ``lp-sce-off``
     - n/a
     - n/a
     - the shift test fails (chains 11 and 12) with the ``SCE`` of
       ``clockgate$_100`` tied low, as it must
   * - ``check-xprop``
     - RTL and final netlist pass; ``ID`` reads 0xDE7B0102
     - RTL and final netlist pass; ``ID`` reads 0xDE7B0202
     - RTL and final netlist pass; ``ID`` reads 0xDE7B0202
   * - ``check-antenna``
     - 31 rules of the strict deck, 0 markers
     - 31 rules, 0 markers
     - 31 rules, 0 markers
   * - ``equivalence``
     - EQUIVALENT against the synthesized netlist and the RTL
     - EQUIVALENT against the patched reference netlist and the patched
       RTL
     - EQUIVALENT against the gated netlist and the patched RTL
   * - ``check-views``
     - VIEWS CHECK PASS; interfaces within 5.3 ps of flat timing
     - VIEWS CHECK PASS; within 5.3 ps
     - VIEWS CHECK PASS; within 13.5 ps
   * - ``check-grid``
     - 18 of 18 passed; Metal1 0.116 of 1.0 mA/um
     - 18 of 18 passed; Metal1 0.116 of 1.0 mA/um
     - 18 of 18 passed; Metal1 0.077 of 1.0 mA/um
   * - ``check-margin``
     - 0 pins over 80% of their slew or load limit
     - 0 pins
     - 0 pins

The kit's extra DRC rules on 1.2
================================

``signoff/dereverb-lp-extra.toml`` ran its drc check once on the 1.2 layout,
as its own command with its own output folder, in the working build folder
at the same commit::

    signoff run signoff/dereverb-lp-extra.toml --only drc -j 3 --out build/signoff/dereverb-lp-extra
    PASS  drc          3 of 3 items passed, 7165 s
    deck : ran 862 KLayout rules; markers in .../drc
    SIGNOFF PARTIAL dereverb-lp-extra (not signed off): 1 passed; not run: (every other check)

The main and extra decks, 862 rules, gave no marker; every extra rule file
(``extra0`` to ``extra5``) and the front, back and well decks ended with an
empty marker database. The run read the DEF with the SHA-256 prefix
``b191f1b8371a5a7f``, the same as the release run's, and a GDS whose layout
compares equal to the release run's GDS in KLayout's ``LayoutDiff`` (the two
files differ as bytes). The density rules were not run, because the block has
no fill. The run went beside the release run, at the lowest CPU priority and
set to be the first process ended if memory ran out; the machine's memory in
use peaked at 46.8 of 47 GB while the own checks of the three layouts ran,
and no process was ended.

Not run
=======

Density is not checked, and the memories are black boxes in DRC and LVS, as
at releases 1.0 and 1.1 (*Release notes*, Known limitations). ``make test``
is not part of ``make signoff``; it runs in CI. The routing margin (117 gcell
edges over the adjusted capacity on 1.2) is the project's own target and not
a check of the command; it stays open.

CI
==

``.ci/run`` on a clean clone at commit ``9726a8d``, which adds this record,
with an empty ``HOME``, ended with ``ci: done`` and status 0 after 1,899 s
(32 minutes, against an aim of 45).

After this run only documents changed.
