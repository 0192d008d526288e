=======
Closure
=======

The closure run takes the signed-off block (*Second sign-off*, layout
stacks-4 ECO) to the limits at RTL freeze, which add the frozen outline as
goals and the ``fabric_rst_n`` budget, and works on the margins that the
block needs before chip integration takes it. The RTL is unchanged. The
layout is run closure-5, rebuilt by ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone at commit ``96bb5df`` (*Sign-off* below).

Electrical margin
=================

The last sign-off passed its electrical check with little to spare::

    slew         worst u_core.u_gain.mul2_b[0]$_DFF_P_/SCE 2.477 ns (at most 2.507)
    capacitance  worst u_core.u_pbank_2.rdata[8]$_DFF_P_/Q 260.2 fF (at most 300)

``make check-margin`` times the final layout on the sign-off's slow-corner
parasitics against Liberty limits cut to 80%, with the case analysis on the
test ports lifted. On the stacks-4 ECO layout it failed on 6 slew and 15 load
pins::

    u_core.u_gain.mul2_b[0]$_DFF_P_/SCE     2.006    2.486   -0.480 (VIOLATED)
    max_cap88101/X                          2.006    2.462   -0.456 (VIOLATED)
    load_slew89823/X                        0.480    0.511   -0.031 (VIOLATED)
    u_core.u_pbank_2.rdata[8]$_DFF_P_/Q     0.240    0.260   -0.020 (VIOLATED)

The scan enable pins hung on ``max_cap88101``, a drive-1 buffer at
(1,045, 1,234) um that drove five scan flip-flops spread from x = 282 to
1,041 um through 0.37 pF of wire. Repair had built that net at placement and
never looked at it again, because case analysis holds ``scan_en`` at 0 in the
functional mode and at 1 in shift, so the repairer sees no edge on it. The
read-data register ``u_pbank_2.rdata[8]`` stands in the pin strip at
x = 142 um as intended, and its one load is a buffer in the centre column at
x = 1,066 um. The 924 um between them came to 232 fF in the flow's extraction,
inside the 20% margin that the ECO aimed at, and to 260 fF in the sign-off's,
which takes 1.12 times the capacitance at the slow corner.

Two fixes, both in the scripts. ``flow/scan_enable_tree.tcl`` builds the scan
enable distribution as a planned tree at placement: bisection groups the
15,648 scan enable pins into clusters of at most eight, a buffer at each
cluster's centre drives it, and the same is done level by level (2,048
drive-2, 256 drive-4 and 36 drive-8 buffers on four levels) up to a drive-8
port buffer. The tree is marked dont_touch, because repair resizes and removes
buffers put in by hand. Every repair now aims 30% under the limits, which
leaves 20% at the sign-off's slow corner: 1 - 0.8 / 1.12.

After, on the sign-off's extraction of run closure-5 (``make check-margin`` in
the sign-off run below)::

    pins over the reduced slew limit 0
    pins over the reduced load limit 0

The sign-off command's own electrical check now names the memory pins as the
tightest, far from their limits::

    slew         worst u_core.u_pbank_8.u_macro/A_ADDR[7] 0.2527 ns (at most 0.5952)
    capacitance  worst u_core.u_pbank_8.u_macro/A_DOUT[2] 23.02 fF (at most 64)

Routing margin
==============

The final global route of stacks-4 ECO had 893 gcell edges (2,300 tracks)
over their adjusted capacity, all with free tracks, 736 of them in the west
middle channel between ``u_pbank_3`` and ``u_pbank_2`` and 452 at its mouth
(picture ``congestion_before.png``)::

    overflow over the die: 2300 tracks on 893 gcell edges
    channel 2 (west): 1874 tracks on 736 gcell edges
    channel 2 mouth: 1324 tracks on 452 gcell edges
    centre column: 96 tracks on 59 gcell edges

Of the 150 nets named most often on those edges, 63 ended on a scan input.
They were chain hops of 500 to 1,000 um from the channel into the centre
column (``u_vectors.u[1948]`` to ``u_vectors.u[156]``, for one). The chains
were stitched in order of location after a first placement, and then the
timing-driven placement moved the flip-flops, and the pin strips took their
registers to the memory edges, so the hops lost their order. The chains are
now stitched after the final placement and the strips. The placement estimate
fell from 1,438 tracks on 687 edges to 34 tracks on 33 edges, and the flow
took 75 s in place of 300 s to route.

What remains sits in the same channel. Two thirds of the edges lie on the
columns of the TopMetal1 straps, every 37.8 um, where the via stacks from the
straps down to the Metal1 rails take about a third of the horizontal tracks
(capacity 23 or 24 tracks, against 34 beside them). The channel carries the
most horizontal traffic of the six, because the placer puts part of the
vector registers (27,000 um2), the gain unit (12,000 um2) and the history
control there, whose nets run to the centre column. The figure moves with
small changes of placement. Four layouts of the same netlist gave:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Layout
     - Estimate at placement (edges)
     - Final global route (edges)
     - Detailed routing
   * - stacks-4 ECO (scan chains stitched before placement)
     - 687
     - 893
     - 0 violations
   * - closure-1 (chains after placement, scan enable tree free)
     - 68
     - 105
     - 0 violations
   * - closure-4 (tree kept from repair)
     - 64
     - 83
     - 0 violations
   * - closure-5 (drive-8 port buffer on the tree, final)
     - 33
     - 222
     - 0 violations

Tried and dropped, each judged at placement or global route:

* Soft placement blockages over the last 120 um of each channel between the
  pin strips, with the density raised by their area: the placement estimate
  rose to 1,548 tracks on 681 edges, 534 of them at the west middle mouth.
* TopMetal1 straps at twice the pitch (151.2 um): 337 edges.
* The slew margin of 10% at the tree and routing steps, 30% in the ECO only:
  236 edges.
* 100 congestion rounds without the router's early end: 105 edges, the same.
* A placement region holding the vector registers in the centre column: the
  placer then keeps every other cell out of it (GPL-0301, 165% utilization
  elsewhere).

The target of no edge over the adjusted capacity is not reached in the frozen
outline. The best figure is 83 edges (closure-4), and the final layout has
222, every one with free tracks, routed with no violation (picture
``congestion_final.png``). The cause is the strap columns in the west middle
channel. Moving the vector logic out of that channel needs a fence for the
centre column or a grid that feeds the rails in the channels from fewer
straps, and both are left open. The final route's summary by region::

    overflow over the die: 377 tracks on 222 gcell edges
    channel 2 (west): 356 tracks on 205 gcell edges
    channel 2 mouth: 126 tracks on 87 gcell edges
    centre column: 16 tracks on 14 gcell edges

Both maps are drawn by ``flow/congestion_map.py`` from the routing stage's
congestion report after repair, the first from the build of the *Second
sign-off* and the second from run closure-5.

The kit's extra DRC rules
=========================

The sign-off configuration leaves the kit's extra rules out, as the command
does at a release of a block over 10,000 cells. ``signoff/dereverb-extra.toml``
reads the same layout files with ``[decks] extra_rules = true``, and its drc
check ran once on the layout of run closure-5 (the same DEF as the sign-off
run below, by content) with its own output folder::

    signoff run signoff/dereverb-extra.toml --only drc -j 4 --out build/signoff/dereverb-extra
    PASS  drc          3 of 3 items passed, 3372 s
    deck : ran 862 KLayout rules; markers in .../drc

The main and the extra decks, 862 rules, gave no marker, so no rule stands in
``signoff/pending`` under that configuration. A run on the stacks-4 ECO layout
had given none either on the decks that finished before it was stopped. The
density rules were not run, because the block has no fill.

Timing
======

No fix gave timing away. The sign-off slack rose from +0.254 to +0.501 ns
(setup, func, slow) and from +0.076 to +0.104 ns (hold, fast). Worst paths of
the sign-off run, from the command's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 56

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Worst setup path, then worst hold path
   * - func
     - slow_1p08V_125C
     - +0.501
     - +0.385
     - ``u_gain.cyc[2]`` to ``u_gain.mul2_a[10]``;
       ``u_xbar.bank_wdata[577]`` to ``u_gbank_0`` ``A_DIN[1]``
   * - func
     - typ_1p20V_25C
     - +2.152
     - +0.215
     - ``m_axis_tready`` to ``u_output_framer.m_axis_tdata[7]``;
       ``u_xbar.bank_wdata[535]`` to ``u_pbank_8`` ``A_DIN[23]``
   * - func
     - fast_1p32V_m40C
     - +2.825
     - +0.104
     - ``m_axis_tready`` to ``u_output_framer.m_axis_tdata[4]``;
       ``u_xbar.bank_addr[76]`` to ``u_pbank_8`` ``A_ADDR[4]``
   * - shift
     - slow_1p08V_125C
     - +31.169
     - +0.385
     - recovery from ``core_rst_n``, which ``test_mode`` passes straight
       to the flip-flops, at ``u_history.slot_words[3][3]``; hold as in
       func
   * - shift
     - typ_1p20V_25C
     - +34.335
     - +0.215
     - the same paths
   * - shift
     - fast_1p32V_m40C
     - +36.096
     - +0.104
     - the same paths

Power on the workload run at the typical corner rose from 40.68 to 42.18 mW,
most of it clock power (9.71 to 11.53 mW), from the clock tree built on the
new placement.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit
``96bb5df``, placed beside the locked limits so that the lock check ran, with
its own build folder and an empty ``HOME``. It rebuilt synthesis, the layout
of run closure-5 (the same DEF by content as the run that made the pictures),
the GDS and the views, ran the sign-off command whole with ``-j 8``, and then
the project's own checks. The command's verdict::

    SIGNOFF PASS dereverb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``. The command's part took 53 minutes, the
longest check being the register-level equivalence with the RTL (52 minutes
in, and ended last). An earlier run of the same kind at commit ``f086571`` on the same layout,
without the locked limits beside it, gave the same verdict and figures; its
``runs/signoff.csv`` was lost with its machine, so the record was run again.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Verdict
     - Figures and items
   * - lock, design, size, structure, goals
     - pass
     - die 4,992,126 um2 of at most 4,992,200, aspect 1.414 in 1.35 to
       1.45; ``ahb_htrans[0]`` unread, listed under ``[[allow]]``
   * - bench, coverage, mutants
     - pass
     - 12 runs, frame 8,521 cycles and band 237 cycles; 97.6% of lines and
       97.6% of branches; mutants 30 of 30 and 19 of 20
   * - gatesim
     - pass
     - 24 of 24 runs on the synthesized and the final netlist, each from
       three random starts and from all ones
   * - equiv, rtl
     - pass
     - rtl: 964 of 50,423 compare points rest on 20,000 random cycles
   * - crossings
     - pass
     - 279 crossings, none unlisted
   * - placement, macros, grid, routing, antenna
     - pass
     - 142,983 cells placed, 82.3% of the area beside the macros; 0 of
       142,163 signal nets open, 0 router rule violations
   * - corners, parasitics, sdc, constrained, exceptions, clocks
     - pass
     - 17 exceptions covering 451 endpoints; 69,005 endpoints timed
   * - slack
     - pass
     - as in the table under Timing above
   * - electrical
     - pass
     - worst slew 0.2527 of 0.5952 ns and worst load 23.02 of 64 fF, both
       on memory pins of ``u_pbank_8``; fanout 8 of 8
   * - power, ir
     - pass
     - 42.18 mW on the workload run at the typical corner, 11.53 mW of it
       in the clock network; static drop 0.079% on VDD (0.95 mV) and
       0.060% on VSS (0.72 mV)
   * - drc
     - pass
     - 590 rules of the kit's main decks, no marker
   * - lvs
     - pass
     - 237,585 instances, 142,181 nets and 197 ports compared; no open,
       short or port fault; the memories as black boxes

The project's own checks after it, in the same ``make``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - ``check-floorplan``
     - 15 of 15 passed
   * - ``check-layout``
     - 13 of 13 passed; router markers 0, flow slack func slow setup
       +0.590 ns
   * - ``check-cells``
     - 0 exceptions on the synthesized, placed, clock-tree and final
       layouts
   * - ``check-scan``
     - 16 chains of 1,023 or 1,024 flip-flops (``core_clk``) and 301
       (``fabric_clk``) shift in simulation of the final netlist
   * - ``check-xprop``
     - RTL and final netlist pass
   * - ``check-grid``
     - 18 of 18 passed; Metal1 0.116 of 1.0 mA/um
   * - ``check-margin``
     - 0 pins over 80% of their slew limit and 0 over 80% of their load
       limit on the sign-off's slow-corner extraction
   * - ``check-antenna``
     - 31 rules of the strict copy of the kit's antenna deck, 0 markers
   * - ``equivalence``
     - final netlist against the synthesized one and against the RTL:
       equivalent
   * - ``check-views``
     - pass: every interface within 5.3 ps of flat timing, clock insertion
       within 5 ps, 195 of 195 ports and 2 supplies found in the LEF
       (record *Views read back*)

``make`` ended with status 0 at 11:13 UTC, 115 minutes after it started.
