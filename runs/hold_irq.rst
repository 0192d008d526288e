==================
HOLD interrupt ECO
==================

Release 1.1 makes ``STATUS.HOLD`` an interrupt source (``IRQ_STATUS`` and
``IRQ_ENABLE`` bit 2, ``ID`` version 0x02). It reaches the block as a
functional ECO on the saved 1.0 database, as a late change in chip integration
would: the RTL and testbench changes are patches in ``eco/``, the patched copy
is synthesized only as the reference for equivalence, and the layout change is
the scripted stage ``make hold-layout`` (``flow/hold_irq_eco.tcl``), which
starts from ``build/flow/finish/dereverb.odb`` as ``make`` rebuilds it (the
same DEF by content as run closure-5 of record *Closure*). The figures below
come from the ``--record`` run at commit ``e65592a`` (section Recorded run
below), unless another run is named.

Change
======

The stage finds every object by query: the register slave's registers by
their names (``write_pending``, ``write_index``, ``irq_frame``, ``hrdata``,
``irq_status[1]``), the status crossing's ``request_seen``, ``acknowledge``
and ``transfer[0]`` and ``[3]``, the synchronized ``core_up``, and the nets
behind the input buffers of ``ahb_hwdata[2]``, ``ahb_haddr[4:2]`` and
``ahb_hwrite``. The read enable of ``hrdata`` is not a net of its own in the
1.0 netlist, so the stage takes the two qualifiers of the write strobe (an
AND of three whose third input is ``ahb_hwrite``) and builds the read enable
from them. No 1.0 gate is replaced: the four changed next states
(``irq_frame`` and ``hrdata`` bits 2, 8 and 9) keep their 1.0 logic, and a
new gate between it and the flip-flop adds the new term.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Part
     - Cells
     - Cells and what they take
   * - ``IRQ_STATUS.HOLD`` next state
     - 7
     - set by ``request_seen & core_up & transfer[0] & !acknowledge &
       transfer[3]`` (the status take of a frame done with HOLD), kept unless
       a W1C write of bit 2 to offset 0x00C
   * - ``IRQ_ENABLE.HOLD`` next state
     - 3
     - a multiplexer loaded by a write to offset 0x010
   * - ``irq_frame``
     - 1
     - the 1.0 next state ORed with both new next states ANDed
   * - read data
     - 15
     - read enable, address decode of 0x000, 0x00C and 0x010, bit 2, and the
       version bits 8 (cleared) and 9 (set) of ``ID``
   * - registers
     - 2
     - ``sg13g2_sdfrbpq_1``, named as synthesis names them
       (``u_regs.irq_status[2]$_DFF_PN0_``, ``u_regs.irq_enable[2]$_DFF_PN0_``)
   * - clock
     - 1
     - ``sg13g2_buf_8`` leaf buffer on branch ``clknet_3_4__f_fabric_clk``,
       since the nearest ``fabric_clk`` leaf already drives 8

Each new cell takes the nearest run of fillers, in its row, to the register
slave's centre (1302, 1842) um that it fits, the flip-flops first, and the
leaf buffer the run nearest to its two flip-flops. Only the fillers under the
new cells are removed (53), and the gaps left beside them are filled again
(16 fillers). No 1.0 cell moves. The reset and scan enable pins take the
nearest net of a ``fabric_clk`` flip-flop with fewer than 8 loads (the scan
enable tree's nets lose their ``dont_touch`` only for the connection). The
two flip-flops join chain 15 after ``u_regs.irq_status[1]``, which grows from
301 to 303 flip-flops, and the stage writes the chain lengths for the scan
check.

The stage then reroutes the 55 nets whose pins changed (29 new, 26 of 1.0)
with an incremental global route and a detailed route of the whole block.
The router's first pass left 98 violations around the new wires and the
second none, and no antenna violation was found.

Goals
=====

The bounds were written in ``signoff/dereverb-eco.toml`` from the planned
change before the recorded run: 26 gates, 2 flip-flops and at most one leaf
buffer, no 1.0 cell moved, and the 55 planned nets with at most one neighbour
moved by the detailed router for each. The trial run of the same layout had
already shown 91 rerouted nets when the bound was written.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Bound
     - Measured
   * - ``cells_moved``
     - at most 0
     - 0
   * - ``cells_added``
     - at most 29
     - 29
   * - ``nets_rerouted``
     - at most 110
     - 91 (55 planned, 36 neighbours moved by the detailed router)
   * - ``cells_removed``, ``cells_resized``
     - not bounded
     - 0 and 0

The frozen check keeps the pins, their order, the outline and the placement of
the 1.0 database (``build/flow/finish/dereverb.def``). It counts no filler, so
the 53 fillers removed under the new cells need no ``except`` entry, and no
gate was replaced, so the list is empty.

Routing margin
==============

The 222 gcell edges over the adjusted capacity of the 1.0 global route stay
open (record *Closure*). ``scripts/eco_region.py`` reads them against the
change: none lies within 100 um of a new cell (region (1101, 1718) to (1428,
1964) um, under the AHB pins on the north edge), and none of the 55 touched
nets crosses a marked edge. The change therefore did not need the west middle
channel. The incremental global route stored no congestion marker of its own,
and the detailed router closed its 98 first-pass violations in one more pass.

Timing and electrical margin
============================

Sign-off's worst slack of each mode and corner, 1.0 against 1.1, from the
two configurations of the recorded run (ns)::

    mode  corner           setup 1.0  setup 1.1    hold 1.0  hold 1.1
    func  slow_1p08V_125C      0.501     0.501       0.385     0.385
    func  typ_1p20V_25C        2.152     2.152       0.215     0.215
    func  fast_1p32V_m40C      2.825     2.825       0.104     0.104
    shift slow_1p08V_125C     31.169    31.169       0.385     0.385
    shift typ_1p20V_25C       34.335    34.335       0.215     0.215
    shift fast_1p32V_m40C     36.096    36.096       0.104     0.104

The worst paths of the block lie in the core domain, which the change leaves
alone. On the fabric clock, the flow's own extraction before and after the
stage (``build/hold_irq/layout/reports/before.txt`` and ``after.txt``) gives
the worst slack of the ``fabric_clk`` group (ns)::

    scene       setup before  after    hold before  after
    func slow         6.27     6.00          0.41    0.40
    func fast         8.01     7.90          0.13    0.13
    shift slow       32.50    32.50          0.41    0.40
    shift fast       36.51    36.51          0.13    0.13

The new read path from ``ahb_haddr`` to ``hrdata`` costs 0.27 ns of the
fabric clock's 20.83 ns setup margin, and hold is unchanged within 10 ps.
Clock latency changes by 22 fs and the port skew by 22 fs, because the new
leaf buffer drives two flip-flops on a branch of the same level as the other
leaves.

The electrical check of the ECO configuration passes at every corner, with
the same worst pins as 1.0 (slew 0.2527 of 0.5952 ns on a memory address pin,
load 23.02 of 64 fF, fanout 8 of 8). ``make check-margin`` on sign-off's
slow-corner extraction of the ECO layout finds 0 pins within 20% of their
slew or load limit, as for 1.0. Power on the workload run is 42.20 mW
against 42.18 mW, and the static drop stays at 0.079% on VDD.

Own checks
==========

The own checks of the ECO layout ran with ``make own-checks-hold`` at commit
``c476eee`` on a copy of the recorded run's build (the DEF is the same by
content), because in the recorded run's own ``make`` they stopped at a rule
that only a clean build lacks (below). ``check-grid`` and ``check-margin``
ran in the recorded run itself, after the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result on the ECO layout
   * - ``check-layout``
     - 13 passed: 0 router markers, 0 antenna violations, 0 unrouted nets,
       and the flow's own slack (func slow setup +0.590 ns, fast hold
       +0.110 ns)
   * - ``check-cells``
     - 0 exceptions on the ECO's synthesized netlist, the final netlist and
       the final layout
   * - ``check-scan``
     - 16 chains shift, chain 15 with 303 flip-flops, 15,650 scan flip-flops
       in all
   * - ``check-xprop``
     - control outputs known after every reset, on the patched RTL and the
       ECO netlist
   * - ``check-antenna``
     - 31 rules of the strict deck, 0 markers
   * - ``equivalence``
     - the ECO netlist equal to the patched copy's synthesized netlist (9 s)
       and that to the patched RTL (26 s)
   * - ``check-views``
     - every interface of the models within 5.3 ps of flat timing, clock
       insertion within 4.9 ps, the six standalone SDC files read alone,
       195 of 195 ports and both supplies in the LEF
   * - ``check-floorplan``
     - 15 passed on the placed 1.0 database
   * - ``check-grid``, ``check-margin``
     - 18 passed, Metal1 0.116 of 1.0 mA/um; 0 pins within 20% of the slew or
       load limits

.. image:: eco_region.png
   :width: 900

The picture (``make hold-picture``, drawn from a build whose ECO DEF equals
the recorded run's by content) shows the region from (1150, 1780) to
(1360, 1900) um of the ECO layout, with the new cells and their nets
highlighted and every other wire hidden. The two flip-flops and the leaf
buffer stand on the left, about 90 um west of the gates, where the nearest
runs of fillers wide enough for a flip-flop were.

Recorded run
============

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit
``e65592a``, beside a copy of the locked limits and with an empty ``HOME``. It
rebuilt 1.0 (the DEF is the same by content as that of run closure-5) and the
ECO, then ran the sign-off command on both configurations in turn with
``-j 8``, and the own checks beside them::

    SIGNOFF PASS dereverb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dereverb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds the rows of both configurations from this run.
The ECO configuration's goals, frozen, bench (12 runs, frame 8,521 cycles),
coverage (97.6% of lines and branches), mutants (30 of 30 and 19 of 20),
gatesim, equiv, rtl, crossings, DRC on the main decks (0 markers), LVS,
power and IR all passed. Every own check of 1.0 passed in the same ``make``,
and ``check-grid`` and ``check-margin`` passed on both layouts. The
``make`` itself ended with an error: the ECO's own checks stopped at once on
``No rule to make target 'build/flow/equivalence.stamp'``, an alias of the
1.0 equivalence stamp that only a clean build lacks. Commit ``c476eee``
removed the alias, and the ECO's own checks were then run as above.

Not checked
===========

The floorplan check reads the placed 1.0 database, which the ECO leaves as it
is (the frozen check holds the placement). On the routed DEF it reports the
chains and the scan enable port as broken, because hold buffers and antenna
diodes stand on those nets after routing, so it is not run on the ECO
layout. The set and clear of ``IRQ_STATUS.HOLD`` in one cycle cannot fail on
1.0, which has no bit 2, and is shown to catch a fault only by a hand-made
fault (``eco/README.rst``).
