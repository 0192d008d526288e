====================
Release 1.4 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone at the release
commit ``f651c69``, beside a copy of the locked limits so that the lock check
ran, from an empty build folder and with an empty ``HOME``. It built and
signed off the 1.0 layout, the 1.1 ECO, the 1.2, 1.3 and 1.4 layouts with the
sign-off command whole, ``-j 8`` and the release bars, on
``signoff/dereverb.toml``, ``signoff/dereverb-eco.toml``,
``signoff/dereverb-lp.toml``, ``signoff/dereverb-spare.toml`` and
``signoff/dereverb-fix.toml`` in turn, with ``check-grid`` and
``check-margin`` after each, and ran every own check of the five layouts in
the other parallel slots. The command's verdicts::

    SIGNOFF PASS dereverb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dereverb-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dereverb-lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dereverb-spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dereverb-fix: 31 passed; not applicable: rebuilt, levels, faults

``make`` started at 21:31 UTC and ended with status 0 after 14,683 s
(245 minutes). The release bars allow no open item of the command.
``signoff/pending`` holds one row of the project's own (``start-utilization``),
which the command does not read.

The five final DEFs are the same by content as those of their releases and
recorded runs (SHA-256 prefixes)::

    1.0  build/flow/finish/dereverb.def      fc4717bc5e64925e
    1.1  build/hold_irq/finish/dereverb.def  c57c17167e717a59
    1.2  build/lp/finish/dereverb.def        b191f1b8371a5a7f
    1.3  build/spare/finish/dereverb.def     933f2b4e2add213c
    1.4  build/fix/finish/dereverb.def       b0f9c27ce48d8c91

The record check of each configuration passed 21 of 21 items against its row
set in ``runs/signoff.csv``. The commits between the recorded run of 1.4
(``fc36a3c``) and the release commit change no input of the layouts: they
hold documents, the figures of that run in ``runs/signoff.csv`` and the pictures
of the layout.

Sign-off of 1.4
===============

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Verdict
     - Figures and items
   * - lock, design, size, structure, crossings
     - pass
     - 106,776 cells in the synthesized netlist; the transfer number listed
       as qualified
   * - frozen, goals
     - pass
     - pins, pin order and outline of the 1.0 final DEF unchanged;
       ``power_mw`` 27.457 of at most 28
   * - record
     - pass
     - 21 of 21 items; every figure as recorded at ``fc36a3c``
   * - bench, coverage, mutants, gatesim
     - pass
     - the twelve runs of the 1.4 bench; the survivors of ``fix/README.rst``,
       section Mutants
   * - equiv, rtl
     - pass
     - the final netlist against the synthesized one and the 1.4 RTL
   * - placement, macros, grid, routing, antenna
     - pass
     - 138,147 cells placed without fillers; no open net, router violation
       or short
   * - power, ir
     - pass
     - 27.457 mW on the workload run at the typical corner
   * - drc, lvs
     - pass
     - the kit's 590 main rules without a marker; LVS clean with the
       memories as black boxes (231,503 instances, 137,334 nets)
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass
     - setup +0.452 ns and hold +0.163 ns (func, slow and fast corners)

The 1.0, 1.1, 1.2 and 1.3 runs gave the figures of their releases: setup
+0.501, +0.501, +0.353 and +0.405 ns, hold +0.104, +0.104, +0.142 and
+0.171 ns, and 42.18, 42.20, 27.27 and 27.57 mW.

Own checks
==========

In the same ``make``, on the five layouts:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - ``check-floorplan``
     - 15 of 15 on 1.0, 1.1 and 1.2, and 19 of 19 on 1.3 and 1.4
   * - ``check-layout``
     - 13 of 13 on each; 0 router markers, 0 unrouted nets
   * - ``check-cells``
     - APPROVED CELLS PASS on every netlist and layout of the five (20
       reports)
   * - ``check-scan``, ``check-xprop``
     - 16 chains shift on each; known control outputs after every reset, RTL
       and final netlist
   * - ``check-antenna``
     - 31 rules of the strict deck, 0 markers on each
   * - ``equivalence``
     - EQUIVALENT against the synthesized netlist and the RTL on each
   * - ``check-views``
     - VIEWS CHECK PASS on each
   * - ``check-grid``, ``check-margin``
     - 18 of 18 on each (Metal1 at most 0.116 of 1.0 mA/um, 0.110 on 1.4);
       0 pins over 80% of their slew or load limit on 1.4
   * - failing cases
     - ``lp-sce-off``, ``spare-sce-off``, ``spare-flop-chained`` and
       ``spare-island-off`` fail the shift test and the floorplan check as
       they must; ``check-spare-plan`` gives the committed plan

Not run
=======

``fix-island-off`` and ``fix-sce-off``, the cases of 1.4 that must fail, are
not part of ``make signoff``; they failed as they must on the same layout
(record *Release 1.4 repairs*, section Own checks). The kit's extra DRC rules
and the density rules are not run, and the memories are black boxes in DRC
and LVS. ``make test`` is not part of ``make signoff``; it runs in CI.

