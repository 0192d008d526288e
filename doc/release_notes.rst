=============
Release notes
=============

Release 1.4
===========

Release 1.4 repairs two faults of the function of 1.1, which 1.2 and 1.3 lay
out, and is laid out once more in the same die, core, rows, pins, pin order,
memory places and grid, with the clock gates of 1.2 and the spare islands of
1.3 (*Dereverberator specification*, section Release 1.4; record *Release 1.4
repairs*). ``ID`` reads 0xDE7B0302.

* The RLS update keeps P positive definite and within its bounds for every
  input that the model's searches tried: the term added to ``rex`` is at
  least ``rex / 256``, and the off-diagonal elements of P are scaled by
  ``1 - 2^-12`` on every update. The output values change accordingly, by a
  few LSB at the reset configuration and by more at ``LAMBDA`` 0.5 and 0.75.
* A ``BAND_RESET`` bit reads 1 until the frame that applies its latest
  request is done, also where the band is requested again while an earlier
  reset of it is being applied.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - RTL
     - ``fix/rtl.patch`` after the patches of 1.1; 106,776 cells at
       synthesis (1.2: 105,704), 108 flip-flops more
   * - layout
     - ``make fix-finish``, under ``build/fix``
   * - sign-off configuration
     - ``signoff/dereverb-fix.toml``, which includes the locked
       ``signoff/dereverb-fix.limits.toml`` (the limits of 1.3)
   * - testbench and vectors
     - ``fix/tb.patch`` after that of 1.1, the vectors of ``tests/cases_fix``
   * - hand-off views
     - ``make fix-views``, in ``build/fix/views``

Sign-off of 1.4
---------------

``signoff run signoff/dereverb-fix.toml --record`` at commit ``fc36a3c`` gave
``SIGNOFF PASS`` for ``dereverb-fix``, 30 checks passed: ``power_mw`` 27.46
against at most 28.0 (1.3: 27.57), setup slack +0.452 ns and hold slack
+0.163 ns. The clock tree of 1.4 is built at a skew limit of 0.3 ns, where
1.0 to 1.3 use 0.15 ns (record *Release 1.4 repairs*, section Clock tree).
Every own check of the 1.4 layout passed. The release run at commit
``f651c69`` signed off the five layouts of 1.0 to 1.4 with the release bars
(record *Release 1.4 sign-off*). Release 1.4 is the current release.

Changes seen at integration
---------------------------

* ``ID`` version 0x03. Output values differ from those of 1.1 to 1.3 as
  above, and ``BAND_RESET`` bits stay set through a re-request.
* The clock insertion delays change, since the tree is built anew
  (*Integration notes*, section Release 1.4).
* The Liberty models, SPEF, SDC, LEF and GDS are written anew from the 1.4
  layout. The LEF's pins and outline are those of 1.0 to 1.3.

Open in 1.4
-----------

* Positive definiteness of P in the directions other than the current input
  vector rests on the model's searches, not on a proof (*Dereverberator
  specification*, section State bounds).
* The routing margin: 136 gcell edges over the adjusted capacity in the final
  global route, all with free tracks (1.3: 154).
* The starting utilization, 76.2% for the netlist of 1.4 in the outline
  frozen at 78.7% (``signoff/pending``).

Release 1.3
===========

Release 1.3 is the netlist of 1.2, equal by content, laid out anew in the
same die, core, rows, pins, pin order, memory places and grid, with 86
islands of spare cells in its base layers, so that a later fix of a gate or
two can be made in the metal layers alone (*Dereverberator specification*,
section Release 1.3; record *Spare cells*). The RTL, registers, ``ID``
(0xDE7B0202) and function are those of 1.1 and 1.2. Release 1.3 is signed
off by its release run at commit ``8537fd5`` (record *Release 1.3
sign-off*); release 1.4 replaces it as the current release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - spare cells
     - 86 islands of 15 cells (a clock gate, two scan flip-flops with reset,
       NAND, NOR, AOI, OAI, MUX, two inverters, a buffer and four tie
       cells), 1,290 cells and 22,158 um2, 1.05% of the standard cells of
       1.2; every logic cell within 183.1 um of an island
   * - power on the workload run, typical corner
     - 27.568 mW against at most 28.0 (1.2: 27.273), 0.048 mW of it in the
       spare cells; 23.277 mW over frames 4 to 7 at the real hop
   * - layout
     - ``make spare-finish``: the 1.2 netlist and floorplan placed and routed
       anew around the islands (``build/spare``)
   * - sign-off configuration
     - ``signoff/dereverb-spare.toml``, which includes the locked
       ``signoff/dereverb-spare.limits.toml`` (the limits of 1.2)
   * - hand-off views
     - ``make spare-views``, in ``build/spare/views``

Sign-off of 1.3
---------------

``signoff run signoff/dereverb-spare.toml --record`` at commit ``f77cd3f``
gave ``SIGNOFF PASS dereverb-spare: 30 passed``, with ``power_mw`` 27.568,
setup slack +0.405 ns (func, slow; 1.2: +0.353) and hold slack +0.171 ns
(fast; 1.2: +0.142), the ``frozen`` check passing on the pins, pin order and
outline of the 1.2 final DEF, and ``equiv``, ``rtl`` and ``constrained``
passing with the spares present. Every own check of the 1.3 layout passed,
and the floorplan check and the shift test failed as they must without one
island, with one gate's test enable tied low and with one spare flip-flop on
``scan_en`` (record *Spare cells*). The rows of 1.0, 1.1 and 1.2 in
``runs/signoff.csv`` are unchanged.

The kit's extra DRC rules, run once on the 1.3 layout through
``signoff/dereverb-spare-extra.toml`` in 6,764 s, gave no marker on 862
rules.

``make signoff SIGNOFF_FLAGS=--release`` at the release commit ``8537fd5``
gave ``SIGNOFF PASS`` for 1.0 (30 passed), 1.1, 1.2 and 1.3 (31 passed
each), with the four final DEFs equal by content to those of their releases
and every own check of the four layouts passing (record *Release 1.3
sign-off*).

Changes seen at integration
---------------------------

* The spare cells are tied off and carry no function. Their clock gates hang
  on leaves of ``core_clk`` and ``fabric_clk`` with their enables tied low,
  so the spare flip-flops never switch.
* The clock insertion delays fall by up to 0.09 ns against 1.2, since the
  tree is built anew (*Integration notes*, section Release 1.3).
* The Liberty models, SPEF, SDC, LEF and GDS are written anew from the 1.3
  layout. The LEF's pins and outline are those of 1.2.

Open in 1.3
-----------

* The routing margin: 154 gcell edges over the adjusted capacity in the final
  global route, all with free tracks (1.2: 117). The third attempt, a higher
  placement density, did not bring it down, and it is not tried again.
* The ECO rounds of 1.3 repair hold to 0.15 ns on the flow's extraction to
  keep the hold margin of 1.2, which added about 5,000 hold buffers where a
  targeted repair of a few endpoints would do.

Release 1.2
===========

Release 1.2 is the function of 1.1 implemented again for power: the same RTL
(1.1's patched copy), ports, registers and ``ID`` (0xDE7B0202), in the same
die, core, rows, pins, pin order, memory places and grid as 1.1, so that it
replaces 1.1 in the chip as it stands. Synthesis turns the enables of 7,446
flip-flops into 938 integrated clock gates (``sg13g2_slgcp_1``, test enable on
``scan_en``), the layout is placed and routed anew in the frozen outline,
the clock tree is built through the gates with drive-2 buffers at its sink
clusters, and the ECO stage times its rounds with the sign-off's capacitance
factors (record *Power recovery*). Release 1.3 replaces it as the current release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - power on the workload run, typical corner
     - 27.27 mW against at most 28.0 (1.1: 42.20); 22.997 mW over frames 4 to 7 at the real hop, 11.50 uJ a frame
   * - layout
     - ``make lp-finish``: the gated netlist placed and routed in the outline
       read from the 1.1 final DEF (``build/lp``)
   * - sign-off configuration
     - ``signoff/dereverb-lp.toml``, which includes the locked
       ``signoff/dereverb-lp.limits.toml`` (the limits of 1.0 and
       ``power_mw`` at most 28.0), beside those of 1.0 and 1.1
   * - hand-off views
     - ``make lp-views``: the views of 1.0's list for the 1.2 layout, in
       ``build/lp/views``
   * - release commit
     - ``9d8cbe1``, signed off by ``make signoff SIGNOFF_FLAGS=--release``
       from a clean checkout at that commit (record *Release 1.2 sign-off*)

Sign-off of 1.2
---------------

``signoff run signoff/dereverb-lp.toml --record`` at commit ``e1b9822`` gave
``SIGNOFF PASS dereverb-lp: 30 passed``, with ``power_mw`` 27.273, setup
slack +0.353 ns (func, slow; 1.1: +0.501) and hold slack +0.142 ns (fast;
1.1: +0.104), the ``frozen`` check passing on the pins, pin order and outline
of the 1.1 final DEF, and ``equiv`` and ``rtl`` proving the clock gates as
enables. Every own check of the 1.2 layout passed, and the shift test failed
as it must with one gate's test enable off ``scan_en`` (record *Power
recovery*). The rows of 1.0 and 1.1 in ``runs/signoff.csv`` are unchanged.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout at the release commit ``9d8cbe1`` with an empty ``HOME`` and the
locked limits beside it, rebuilt the 1.0 layout, the 1.1 ECO and the 1.2
layout, each final DEF the same by content as before, and gave ``SIGNOFF PASS
dereverb-lp: 31 passed`` with every figure equal to the recorded run's, beside
``SIGNOFF PASS`` for 1.0 (30 passed) and 1.1 (31 passed). Every own check of
the three layouts passed in the same run, and ``make`` ended with status 0
after 184 minutes. The kit's extra DRC rules, run once on the 1.2 layout
through ``signoff/dereverb-lp-extra.toml`` in about two hours, gave no marker
on 862 rules (record *Release 1.2 sign-off*).

Closed in 1.2 are the power target and the kit's extra DRC rules on the 1.2
layout.

Changes seen at integration
---------------------------

* The ``fabric_clk`` insertion delay nearly doubles (0.72 to 0.82 ns at the
  slow corner, against 0.38 to 0.42 ns), since its tree now runs through 28
  clock gates; ``core_clk``'s falls a little (*Integration notes*, section
  Release 1.2).
* The Liberty models, SPEF, SDC, LEF and GDS are written anew from the 1.2
  layout. The LEF's pins and outline are those of 1.1.

Open in 1.2
-----------

* The routing margin: 117 gcell edges over the adjusted capacity in the final
  global route, all with free tracks (222 in 1.0 and 1.1).
* The setup margin at the slow corner is 0.148 ns below 1.1's; the drive-2
  sink clusters, which save 0.9 mW, take about 0.04 ns of it.
* Registers that load on every clock without an enable are listed with their
  estimated saving (about 2.2 mW) as candidates for a later RTL revision.

Release 1.1
===========

Release 1.1 makes ``STATUS.HOLD`` an interrupt source: ``IRQ_STATUS`` and
``IRQ_ENABLE`` bit 2, ``HOLD``, and ``ID`` version 0x02 (0xDE7B0202 at two
lanes), as the *Dereverberator interface* describes in sections Registers and
Requests that meet. In 1.0 the bit reads 0 and ignores writes, and firmware
has to poll ``STATUS.HOLD``. Nothing else changes at the ports or registers,
and the core domain, the crossings and the streams behave as in 1.0.

The change is a functional ECO on the 1.0 layout (record *HOLD interrupt
ECO*): 26 gates, two scan flip-flops in chain 15 and one ``fabric_clk`` leaf
buffer, placed in filler gaps beside the register slave without moving a 1.0
cell, with 91 nets rerouted. The outline, the pins, their order and the
place of every 1.0 cell are those of 1.0. The LEF abstract differs from
1.0's only in the antenna areas of two AHB input pins, whose nets were
rerouted, and the Liberty models, SPEF and SDC are written anew from the ECO
layout. The RTL and testbench of 1.0 stay in ``rtl/`` and ``tb/``, and
1.1 applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy. ``make`` and
``signoff/dereverb.toml`` therefore still build and sign off the 1.0 layout of
release ``abc87f9``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - release commit
     - ``f45fd9c`` (the recorded sign-off run of both configurations is at
       commit ``e65592a``)
   * - layout
     - the 1.0 database of run closure-5 with the ECO of ``make hold-layout``
   * - sign-off configuration
     - ``signoff/dereverb-eco.toml``, beside ``signoff/dereverb.toml`` of 1.0
   * - hand-off views
     - ``make hold-views``: the views of 1.0's list for the ECO layout, in
       ``build/hold_irq/views``

Sign-off of 1.1
---------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
``e65592a`` gave ``SIGNOFF PASS dereverb: 29 passed`` for 1.0 and
``SIGNOFF PASS dereverb-eco: 30 passed`` for 1.1, with the ECO's goals met
(0 cells moved, 29 of at most 29 cells added, 91 of at most 110 nets
rerouted), and wrote the row sets of both configurations in
``runs/signoff.csv``. The own checks of both layouts passed, those of the ECO
after a fix of the make include (record *HOLD interrupt ECO*, section
Recorded run).

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at the release
commit ``f45fd9c``, with an empty ``HOME`` and the locked limits beside it,
gave ``SIGNOFF PASS dereverb: 30 passed`` and ``SIGNOFF PASS dereverb-eco: 31
passed``, with every figure of both configurations equal to the recorded
run's, and every own check of both layouts passed. ``make`` ended with status
0 after 111 minutes (record *Release 1.1 sign-off*). The rebuilt DEFs are the
same by content as those of release 1.0 and of the recorded ECO. The worst
slack of every mode and corner is that of release 1.0 (func slow setup
+0.501 ns, fast hold +0.104 ns), since the worst paths lie in the core
domain.

Closed in 1.1
-------------

* The views carry, for each mode and corner, a standalone SDC written after
  the clock tree with the port delays resolved, and ``make check-views``
  reads them without the sign-off command's support script. The copies of
  ``constraints/*.sdc``, which sourced that script by an absolute path, are no
  longer in the views.
* The ``fetch_par`` mutant of 1.0 is proved equivalent: ``make
  prove-fetch-par`` (also run by ``make test``) proves by k-induction that
  the mutated register equals the original in every cycle where a unit reads
  it, with 28 auxiliary invariants proved beside the check, in 2 s; with the
  complement loaded the proof fails with a counterexample. The list of reads
  is taken from the RTL and is not itself proved (``tb/README.rst``, section
  Limits). The design is unchanged.

Open in 1.1
-----------

* The draw of the patched copy leaves a clock gate mutant that shows only
  with ``scan_en`` high (``eco/README.rst``), and the ``fetch_par`` mutant of
  1.0, which is now proved equivalent at every read of the register (see
  Closed in 1.1). Both draws meet the mutant bars.
* The routing margin of 1.0 stays open (222 gcell edges over the adjusted
  capacity, all with free tracks). None of them lies within 100 um of the
  ECO, and none of its nets crosses one.
* Every known limitation of 1.0 below holds for 1.1 as well.

Release 1.0
===========

Release 1.0 is the frozen ``dereverb`` block, handed to chip integration as a
hard macro for IHP SG13G2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - release commit
     - ``abc87f9``
   * - RTL
     - frozen at commit ``2ebbe85``, ``LANES`` = 2
   * - layout
     - run closure-5 (record *Closure*)
   * - outline
     - die 2,657.28 x 1,878.66 um (4.99 mm2), core 2,596.80 x 1,855.98 um
       (1.40 to 1) from (30.24, 11.34) um
   * - memories
     - twelve ``RM_IHPSG13_1P_512x64_c2_bm_bist`` in two stacks of six
   * - cells
     - the approved cell list (*Dereverberator specification*, section
       Approved cells), made from the installed IHP SG13G2 kit at build time
   * - signals and supplies
     - signals on Metal1 to Metal5, ``VDD`` and ``VSS`` on TopMetal1,
       TopMetal2 left to the chip
   * - clocks
     - ``core_clk`` 128 MHz, ``fabric_clk`` 48 MHz, both 20 MHz in scan
       shift
   * - hand-off views
     - ``make views``: GDS, LEF, netlist, SDC of both modes, and for each
       corner the SPEF and the Liberty models of both modes, with the
       approved-cell report (*Integration notes*, section Hand-off views)

The outline follows from the netlist of the frozen RTL and is fixed. Its core
is that netlist's cell area with scan flip-flops over 0.66 plus the macros, so
utilization starts at 78.7%, not at the 66% asked (*Dereverberator
specification*, section Floorplan). A later change of the RTL needs a reason from a report, a review
finding or a failing test, and is made as an ECO on the frozen design.

Sign-off
========

Release 1.0 is signed off against the limits set at the RTL freeze.
``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout at the
release commit. It rebuilt synthesis, layout, GDS and views, ran the sign-off
command with the release bars, which compare the figures with those of the
recorded run in ``runs/signoff.csv`` (the ``--record`` run of record
*Closure*, on the same layout) and allow no open item, and then every own
check of the project. The record *Release sign-off* holds the verdict and
the figures, and the record *Closure* the work that led to them. The
verdict::

    SIGNOFF PASS dereverb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of both modes and all three corners passed, and every one of the
21 recorded figures came out equal to the ``--record`` run's:
setup slack +0.501 ns (func, slow), hold slack +0.104 ns (fast), 42.18 mW,
122,422 cells at synthesis, die 4,992,126 um2. DRC on the kit's main decks
(590 rules) and LVS (237,585 instances, 142,181 nets, 197 ports) are clean,
and the static IR drop is 0.079% on VDD and 0.060% on VSS. The own checks
after it all passed: floorplan, layout, approved cells, scan, X-propagation,
grid currents, electrical margin, strict antennas, equivalence with the RTL,
and the views read back.

The design is one level, so no flat timing across a hierarchy is needed. The
SDC sets no limit on clock pin slew beyond the library's, which the sign-off
command's electrical check holds, so no own script checks it.

Closed since the first sign-off
===============================

* The busy status crossing goes through a register before its synchronizer.
* Memories that stand back to back are at least two rows apart (rule NW.b1),
  and the floorplan check holds the gap.
* Every port has a buffer beside it.
* Scan chains are stitched on the final placement, and the fabric clock's
  chain is on scan port 15, timed on its own clock.
* The scan enable reaches its flip-flops through a planned tree, and every
  slew and load stays at least 20% under its limit on the sign-off
  extraction.
* The views are extracted for each corner, and their read-back in a chip top
  agrees with flat timing within 6 ps at every interface.
* The locked limits hold the ``fabric_rst_n`` budget and the frozen outline.
* The kit's extra DRC rules were run on the final layout and gave no marker
  (record *Closure*). The sign-off configuration leaves them out, as a release
  of a block over 10,000 cells does, and a second configuration,
  ``signoff/dereverb-extra.toml``, runs the drc check with them on the same
  layout in about an hour::

      signoff run signoff/dereverb-extra.toml --only drc --out build/signoff/dereverb-extra

Known limitations
=================

Routing margin
   The final global route has 222 gcell edges over their adjusted capacity,
   every one with free tracks, and detailed routing leaves no violation. 205
   of them lie in the west middle channel, where the via stacks of the
   TopMetal1 straps take a third of the horizontal tracks and part of the
   vector, gain and history logic runs to the centre column. An ECO that adds
   logic there should be judged at global route.

Density and fill
   The block carries no fill, so the kit's density rules were not run. Fill is
   left to the chip.

Memories
   The memories are the kit's black boxes in DRC and LVS. Their pins and the
   metal around them are checked, their inside is not. Their LEF views carry
   no antenna areas, so nets that cross a memory edge are judged on the GDS by
   ``make check-antenna`` as well as by the sign-off command's antenna check.

Flow timing
   The flow's database holds via resistances a tenth of the technology
   LEF's, from the wire settings of the platform, so the flow's own slack
   differs from the sign-off's. Sign-off and the views take the LEF's values,
   and only their figures are quoted.

Liberty models
   A model cannot carry the clock reconvergence credit between a port
   register and the reference register of the budgets, so against flat
   timing with that credit it is pessimistic by up to 104 ps (scan setup at
   the slow corner) and never optimistic.

Verification
   The testbench compares the output stream in Q1.15 and not the FP32
   results inside. One control mutant survives (``fetch_par`` loaded on
   every edge). At release 1.0 it was believed equivalent but not proved,
   because the equivalence checker and an open model check both ended
   without an answer; the proof came with 1.1 (*Release 1.1*, Closed in
   1.1). The register-level equivalence of the
   sign-off command rests 964 of 50,423 compare points on random simulation,
   and the project's own equivalence check proves the final netlist equal to
   the RTL.

Power
   Power comes from a workload run without cell delays, so glitch power is
   left out.
