===========
Spare cells
===========

Release 1.3 is the netlist of 1.2, equal by content, laid out anew in the
frozen outline with 86 islands of spare cells in the base layers, so that a
later fix of a gate or two can be made in the metal layers alone
(*Dereverberator specification*, section Release 1.3). This record covers the
island plan, the trials that set how the spares are clocked, the third
attempt at the routing margin, and the recorded sign-off run of
``signoff/dereverb-spare.toml``.

Plan
====

Every island holds one ``sg13g2_slgcp_1`` clock gate, two
``sg13g2_sdfrbpq_1`` (the design's scan flip-flop with reset), one each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
and ``sg13g2_mux2_1``, two ``sg13g2_inv_1``, one ``sg13g2_buf_2``, and three
``sg13g2_tielo`` and one ``sg13g2_tiehi`` that hold its 26 inputs, at most 8
on each. That is what the likely fixes of the control logic need: a new or
re-timed register with reset, a changed decode or enable, an inverted
control, a buffer on a late net and a constant. The two rows of an island are
35.04 um long.

``flow/spare_plan.py`` lays the islands out by region from the floorplan
(``make spare-plan``; the result, ``flow/spare_islands.json`` and
``flow/spare_islands.tcl``, is committed, and ``make check-spare-plan`` makes
it again from the 1.2 layout and compares):

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Region
     - Islands
     - Placing
   * - centre column
     - 46
     - 13 staggered rows of four and three, 15 um inside the keep-outs
   * - the six channels
     - 36
     - six on each centre line, clear of the six-row pin strips and halos
   * - beside the register slave
     - 2
     - 40 um either side of the centre of ``u_regs`` in the 1.2 layout, on
       ``fabric_clk``
   * - beside the band sequencer
     - 2
     - 40 um either side of the centre of ``u_core.u_sequencer``

The count follows from the reach: the search takes the fewest islands that
bring every point of the core outside the keep-outs within 190 um of an
island's centre, which leaves room for the islands' own length under the
200 um limit. On the placed 1.3 layout the farthest logic cell is 183.1 um
from the centre of an island (``make spare-check-check-floorplan``). The
spares take 22,158 um2, 1.05% of the 2,114,411 um2 of standard cells placed
in 1.2.

.. image:: spare_islands.png
   :width: 900

The placed 1.3 layout with the spare cells highlighted (``make
spare-pictures``).

How the spares are made
=======================

``flow/spare_reserve.tcl`` holds each island's box with a placement blockage
before global placement. After global placement, the memory pin strips, scan
stitching, the port buffers and the scan-enable tree,
``flow/spare_create.tcl`` removes the blockages and makes the cells fixed in
their sites, ties every input to a tie cell of the island and leaves every
output open. The stitcher thus never sees them: the 16 chains are those of
1.2 (15 of 1,023 or 1,024 flip-flops on ``core_clk``, one of 303 on
``fabric_clk``), and the 172 spare flip-flops stay off them with scan enable,
scan data and data tied low. The gates and tie cells are kept from repair.

Clocking the spares
===================

The island's flip-flops hang behind the island's own clock gate, whose
enable and test enable are tied low, so they never switch and
``check_setup`` still sees a clock at every register. Where that gate sits
in the clock tree decided the power:

.. list-table:: Trials of the spare clock (sign-off's ``power`` check, whole
                workload run, typical corner)
   :header-rows: 1
   :widths: 40 12 14 14 20

   * - Layout
     - ``power_mw``
     - Clock network mW
     - Spare cells mW
     - Result
   * - 1.2 (recorded run, no spares)
     - 27.273
     - 7.03
     - 0
     - the reference
   * - spare gates as sinks of the tree builder, density 0.70
     - 29.005
     - 8.51
     - 0.16
     - over the limit of 28.0; ``constrained`` passed (19 of 19)
   * - the same at density 0.78
     - 29.223
     - 8.71
     - 0.16
     - over the limit
   * - spare gates hung on leaves after the tree, density 0.78
     - 26.985
     - 6.63
     - 0.05
     - within the limit
   * - spare gates hung on leaves, density 0.70, ECO hold margin 0.1 ns
     - 27.468
     - 7.08
     - 0.05
     - first recorded run: ``SIGNOFF PASS``, fast hold +0.134 ns
   * - the same, ECO hold margin 0.15 ns (1.3)
     - 27.568
     - 7.10
     - 0.05
     - recorded run below

As sinks of the tree builder the 86 gates drew about a leaf buffer each:
leaf buffers rose from 3,005 to 3,103 and tree wire from 353 to 371 mm, and
the clock network took about 1.5 mW more than in 1.2, against a budget of
0.3 mW for the spares. ``flow/spare_clock.tcl`` now takes the gates off the
clock before the tree is built, as the flow already does with the memory
clock pins, and hangs each on the nearest leaf net of its clock that drives
fewer than 8 clock pins. On the core clock that leaf lies in the band clock
behind the coarse gate for 77 islands and in the free-running tree for 7;
the two islands beside the register slave hang on ``fabric_clk`` leaves. No
gate is farther than 85 um from its leaf, and the island's flip-flops get the
clock of the logic around them. ``build/spare/cts/reports/spare_clock.txt``
lists the leaf of every island.

Routing margin, third attempt
=============================

The project's own target of no gcell edge over the adjusted capacity in the
final global route stood at 117 edges on 1.2, nearly all in the west middle
channel between ``u_pbank_3`` and ``u_pbank_2`` and at its mouth. The
congestion report names the cells and nets on those edges: horizontal edges
at x 785 to 800 um, the last 30 um of the channel, carrying the read data of
``u_pbank_3`` and ``u_pbank_2`` out of the pin strips, nets of the vector
registers (``u_vectors.x``, ``u_vectors.u``) and the gain unit's multiplier
operands. The channel held 5,795 cells after placement, 732 of them vector
registers, against 9 to 21 vector registers in the other west channels, so
the placer spreads the vector registers out of the centre column into this
channel and their nets cross its mouth.

The fix tried was a higher target density for global placement, so that the
vector registers stay nearer their loads in the centre column. At placement
it worked in part: the estimate fell from 117 edges (0.70) to 88 (0.78), and
rose to 422 at 0.85, where the mouth itself packed too tightly. The final
global route did not follow: 161 edges at 0.78 against 154 at 0.70, so the
flow's density of 0.70 was kept. The spare islands in the channel add
nothing to its traffic, since their nets stay inside the island.

.. list-table:: Gcell edges over the adjusted capacity
   :header-rows: 1

   * - Layout
     - Placement estimate
     - Final global route
   * - 1.2
     - 99
     - 117
   * - spares, gates as tree sinks, density 0.70
     - 117
     - 109
   * - spares, gates as tree sinks, density 0.78
     - 88
     - 161
   * - spares, gates on leaves, density 0.78
     - 88
     - 161
   * - spares, gates on leaves, density 0.70 (1.3)
     - 117
     - 154

The target is **not met**, and after three different attempts (the scan
chains stitched after placement and the tree kept from repair in 1.0, the
gated netlist's new placement in 1.2, the placement density here) it stays
listed with its best figure and cause and is not tried again. The best
figure of a layout that meets every other limit is 117 edges (1.2), and 1.3
has 154, every one with free tracks and routed with no violation. The figure
moves by tens of edges with any change of the tree or placement, and the
cause stays the vector logic at the west middle mouth under the strap
columns of the grid (record *Closure*, section Routing margin).

.. image:: spare_congestion.png
   :width: 720

The final global route of 1.3 (``make spare-pictures``).

Hold margin
===========

The first recorded run of 1.3 (commit ``d6a9e07``, 58 minutes) passed
with fast hold at +0.134 ns, on the scan hop ``u_config_crossing.transfer[18]`` to ``transfer[30]/SCD``, against +0.142 ns
in 1.2 (``u_core.u_power.level[27]`` to ``u_core.u_sequencer.lambda[13]/SCD``).
Both are scan hops whose margin is whatever the ECO's hold repair leaves
above its target of 0.1 ns on its own extraction. The ECO rounds of 1.3 now
repair hold to 0.15 ns (``SPARE_ECO_HOLD_MARGIN`` in ``flow/spare.mk``; 1.0
to 1.2 keep 0.1 ns). That inserted 8,659 hold buffers in the two rounds
against 3,403 at 0.1 ns on the trial layout at density 0.78, put fast hold
at +0.171 ns and cost 0.10 mW. The
ECO's own extraction reads hold about 0.03 ns more pessimistic than sign-off,
and in 1.2 only 16 endpoints were under 0.15 ns at sign-off, so a margin of
0.15 ns on the ECO's view is a blunt fix: a targeted repair of the few
endpoints under the 1.2 figure would have cost far fewer cells. It is listed
below as a weakness.

Sign-off
========

``signoff run signoff/dereverb-spare.toml --record`` at commit ``f77cd3f``
(empty ``HOME``, 51 minutes)::

    SIGNOFF PASS dereverb-spare: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote the 19 rows of ``dereverb-spare`` in ``runs/signoff.csv``; the rows
of 1.0, 1.1 and 1.2 are unchanged. ``frozen`` passed on the pins, pin order
and outline of the 1.2 final DEF, ``equiv`` proved 70 of 70 outputs and
15,651 of 15,651 registers equal to the synthesized netlist of 1.2 with the
spares present, and ``constrained`` passed 19 of 19 items, so no spare
flip-flop is an unclocked register.

.. list-table:: Worst slack in ns (sign-off extraction, 5% OCV)
   :header-rows: 1

   * - Mode and corner
     - Setup 1.2
     - Setup 1.3
     - Hold 1.2
     - Hold 1.3
   * - func slow
     - +0.353
     - +0.405
     - +0.414
     - +0.480
   * - func typical
     - +2.152
     - +2.188
     - +0.249
     - +0.287
   * - func fast
     - +2.962
     - +2.884
     - +0.142
     - +0.171
   * - shift slow
     - +32.161
     - +32.095
     - +0.414
     - +0.480
   * - shift typical
     - +34.938
     - +34.878
     - +0.249
     - +0.287
   * - shift fast
     - +36.506
     - +36.460
     - +0.142
     - +0.171

The worst setup path is still the memory read register to the crossbar
(``u_core.u_pbank_8.rdata[29]`` to ``u_core.u_xbar.a_q[93]``, +0.405 ns),
so the islands, which stay out of the pin strips, leave the binding read
path its margin. The worst fast hold is now the scan hop
``u_core.u_xbar.bank_wdata[496]`` to ``bank_wdata[498]/SCD``.

.. list-table:: Power on the workload run, typical corner, in mW
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - ``power_mw`` (at most 28.0)
     - 27.273
     - 27.568
   * - internal / switching / leakage
     - 19.755 / 7.486 / 0.032
     - 19.854 / 7.680 / 0.033
   * - sequential / clock / combinational / memories
     - 14.342 / 7.029 / 4.393 / 1.509
     - 14.348 / 7.102 / 4.609 / 1.509
   * - spare cells
     - 0
     - 0.048, of which 0.0478 in the 86 spare clock gates
   * - own figure over frames 4 to 7 (``signoff/dereverb-spare-hop.toml``)
     - 22.997
     - 23.277

The spares take 0.048 mW in their own cells, against the budget of 0.3 mW;
the leaf wires that reach their gates are part of the clock figure, which
rose by 0.07 mW. Most of the rise of 0.30 mW is placement: the islands move
every cell of 1.2, the combinational share rose by 0.22 mW with the longer
wire (8.80 m against 8.53 m) and the extra hold buffers.

.. list-table:: Clock trees (``make spare-clock-report``, flow extraction;
                latency and skew over the registers, gates and memories left
                out)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - ``core_clk`` clock gates (the design's and the spares')
     - 910
     - 994
   * - ``core_clk`` buffers: drive 16 / 8 / 4 / 2
     - 787 / 419 / 56 / 2,553
     - 784 / 360 / 48 / 2,580
   * - ``core_clk`` levels of buffers
     - 13
     - 14
   * - ``core_clk`` latency, mean, slow / fast (ns)
     - 2.179 / 0.957
     - 2.134 / 0.929
   * - ``core_clk`` skew, slow / fast (ns)
     - 0.388 / 0.122
     - 0.394 / 0.155
   * - ``fabric_clk`` clock gates
     - 28
     - 30
   * - ``fabric_clk`` buffers: drive 16 / 8 / 4 / 2
     - 13 / 9 / 15 / 65
     - 26 / 6 / 8 / 29
   * - ``fabric_clk`` latency, mean, slow / fast (ns)
     - 0.828 / 0.355
     - 0.787 / 0.339
   * - clock gating checks, worst setup / hold, slow corner (ns)
     - +1.23 / +0.68 over 939 gates
     - +1.36 / +0.72 over 1,025 gates

Margins and own checks
======================

* Electrical margin (``make spare-check-check-margin``): 0 pins over 80% of
  the library's slew or load limit on sign-off's slow-corner extraction.
* Grid current density (``make spare-check-check-grid``): every layer and via
  within the LEF's DC limits, the highest Metal1 on VDD at 0.083 of
  1.0 mA/um (1.2: 0.077). Static IR drop 0.057% (1.2: 0.041%).
* Routing margin: 154 gcell edges over the adjusted capacity (above).
* Floorplan with the islands: 19 checks passed, among them the islands
  (86 whole, every cell fixed at its site), their places (none in a keep-out
  or pin strip), their tie-offs and the reach (183.1 um). With ``spare_40``
  taken out (``make spare-island-off``) the count, the ties and the reach
  (202.2 um) fail, as they must.
* Scan (``make spare-check-check-scan``): 16 chains shift over 2,112 shifts
  on the 1.3 netlist; the 172 spare flip-flops are off the chains with scan
  enable, scan data and data tied low. With one gate's test enable tied low
  (``make spare-sce-off``) and with one spare flip-flop's scan enable on
  ``scan_en`` (``make spare-flop-chained``) the test fails, as it must.
* Approved cells: 0 exceptions on the synthesized netlist and the placed,
  clock-tree and final layouts, every spare included.
* Four-state reset simulation, strict antenna deck (31 rules, 0 markers),
  equivalence with the patched RTL (4 s against the synthesized netlist, 34 s
  against the RTL), the views and their read-back (every interface within
  6.2 ps of flat timing), and ``make check-spare-plan`` (the committed plan
  is the one that the 1.2 layout gives): all passed.

``make lp-finish``, ``make`` and ``make hold-finish`` rebuilt the final DEFs
of 1.2, 1.0 and 1.1 equal by content to their releases (``b191f1b8``,
``fc4717bc``, ``c57c1716``) after the changes to the place, clock-tree and
ECO scripts, which act only where the spare variables are set.

CI
==

``.ci/run`` on a clean clone at ``f77cd3f`` with an empty ``HOME`` passed in
2,372 s (40 minutes, against an aim of 30). It built 1.0, the 1.1 ECO and
1.3 through detailed routing, ran ``--early`` on the placed 1.3 DEF, the
floorplan check with the islands and its failing case without ``spare_40``,
and the scan, approved-cell and equivalence checks of the 1.3 netlist. Its
1.3 final DEF was equal by content to the one signed off (``933f2b4e``). For
its first 14 minutes it shared the machine with the end of the recorded
run, and after that with the kit's extra DRC rules at the lowest priority.

Extra DRC rules
===============

``signoff run signoff/dereverb-spare-extra.toml --only drc -j 3`` ran once on
the 1.3 layout, in its own output folder, outside any release run, at the
lowest priority beside CI::

    PASS  drc          3 of 3 items passed, 6764 s
    deck ran 862 KLayout rules

No marker on any of the 862 rules; the density rules were not checked and
the memories are black boxes, as in the main decks.

Not run or open
===============

* The release run of 1.3 (``make signoff SIGNOFF_FLAGS=--release`` from a
  clean checkout at the release commit) has not been made.
* The routing margin target is not met (154 edges) and is not tried again.
* The ECO's hold margin of 0.15 ns is a blunt fix (above).
* A metal-only change has not been tried on the islands; the plan is judged
  by the fixes listed in the specification.
* CI took 40 minutes on a busy machine, against the aim of 30 minutes; it
  has not been timed alone.
