====================
Release 1.3 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone at the release
commit ``8537fd5``, beside a copy of the locked limits so that the lock check
ran, with its own build folder and an empty ``HOME``. It signed off the 1.0
layout, the 1.1 ECO, the 1.2 layout and the 1.3 layout with the sign-off
command whole, ``-j 8`` and the release bars, on ``signoff/dereverb.toml``,
``signoff/dereverb-eco.toml``, ``signoff/dereverb-lp.toml`` and
``signoff/dereverb-spare.toml`` in turn, with ``check-grid`` and
``check-margin`` after each, and ran every own check of the four layouts in
the other parallel slots. The command's verdicts::

    SIGNOFF PASS dereverb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dereverb-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dereverb-lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dereverb-spare: 31 passed; not applicable: rebuilt, levels, faults

``make`` started at about 13:15 UTC and ended with status 0 at 16:01:34 UTC,
about 166 minutes later. The release bars allow no open item of the command.
``signoff/pending`` holds one row of the project's own (``start-utilization``),
which the command does not read.

A first attempt, in a fresh clone at ``ada7933`` from an empty build folder,
built the four layouts, GDS files and views and then failed the lock check of
``signoff/dereverb.toml``: the lock had gained
``signoff/dereverb-fix.limits.toml``, which that commit did not hold. Commit
``8537fd5`` adds the copy, and the release run took the build folder of the
first attempt, in which every stage of the four layouts reported its inputs
unchanged. The four final DEFs are the same by content as those of their
releases and recorded runs (SHA-256 prefixes)::

    1.0  build/flow/finish/dereverb.def      fc4717bc5e64925e
    1.1  build/hold_irq/finish/dereverb.def  c57c17167e717a59
    1.2  build/lp/finish/dereverb.def        b191f1b8371a5a7f
    1.3  build/spare/finish/dereverb.def     933f2b4e2add213c

The record check of each configuration passed 21 of 21 items against its row
set in ``runs/signoff.csv``. The commits between the recorded run of 1.3
(``f77cd3f``) and the release commit change no input of the four layouts:
they hold documents, the CI script, the check of the starting utilization and
its pending row, and the copy of the new locked limits.

Sign-off of 1.3
===============

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Verdict
     - Figures and items
   * - lock, design, size, structure, crossings
     - pass
     - 105,704 cells in the synthesized netlist; 15,650 registers
   * - frozen, goals
     - pass
     - pins, pin order and outline of the 1.2 final DEF unchanged;
       ``power_mw`` 27.568 of at most 28
   * - record
     - pass
     - 21 of 21 items; every figure as recorded at ``f77cd3f``
   * - bench, coverage, mutants, gatesim
     - pass
     - the twelve runs of the 1.1 bench; one control survivor, ``fetch_par``
       (``make prove-fetch-par``)
   * - equiv, rtl
     - pass
     - the final netlist with the spares against the synthesized one and the
       1.1 RTL
   * - placement, macros, grid, routing, antenna
     - pass
     - 138,145 cells placed; no open net, router violation or short
   * - power, ir
     - pass
     - 27.568 mW on the workload run at the typical corner, 7.102 mW of it in
       the clock network
   * - drc, lvs
     - pass
     - the kit's main decks without a marker (2,114 s); LVS clean with the
       memories as black boxes (1,952 s)
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass
     - setup +0.405 ns and hold +0.171 ns (func, slow and fast corners)

The 1.0, 1.1 and 1.2 runs gave the figures of their releases: setup +0.501,
+0.501 and +0.353 ns, hold +0.104, +0.104 and +0.142 ns, and 42.18, 42.20 and
27.27 mW.

Own checks
==========

In the same ``make``, on the four layouts:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - ``check-floorplan``
     - 15 of 15 on 1.0, 1.1 and 1.2, and 19 of 19 on 1.3 (the
       farthest logic cell 183.1 um from an island)
   * - ``check-layout``
     - 13 of 13 on each; 0 router markers, 0 unrouted nets
   * - ``check-cells``
     - APPROVED CELLS PASS on every netlist and layout of the four (16
       reports)
   * - ``check-scan``, ``check-xprop``
     - 16 chains shift on each; known control outputs after every reset, RTL
       and final netlist; 172 spare flip-flops off the chains on 1.3
   * - ``check-antenna``
     - 31 rules of the strict deck, 0 markers on each
   * - ``equivalence``
     - EQUIVALENT against the synthesized netlist and the RTL on each
   * - ``check-views``
     - VIEWS CHECK PASS on each
   * - ``check-grid``, ``check-margin``
     - 18 of 18 on each (Metal1 at most 0.116 of 1.0 mA/um, 0.083 on 1.3);
       0 pins over 80% of their slew or load limit
   * - failing cases
     - ``lp-sce-off``, ``spare-sce-off``, ``spare-flop-chained`` and
       ``spare-island-off`` fail the shift test and the floorplan check as
       they must; ``check-spare-plan`` gives the committed plan

Not run
=======

The kit's extra DRC rules are not part of a release run of this size; they
ran once on the 1.3 layout in a run of their own (record *Spare cells*).
Density is not checked, and the memories are black boxes in DRC and LVS.
``make test`` is not part of ``make signoff``; it runs in CI.
