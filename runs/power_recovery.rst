==============
Power recovery
==============

Release 1.2 is the function of 1.1 (the patched copy of ``rtl/`` with
``eco/rtl.patch``, ``ID`` 0xDE7B0202) implemented again for power, as a
drop-in replacement of 1.1 in the frozen 1.1 outline. The target is
``power_mw`` at most 28.0 mW on the workload run of the testbench at the
typical corner, in the functional mode and over the whole run, with every
limit of 1.0 still met (``signoff/dereverb-lp.limits.toml``). Release 1.1 was
signed off at 42.20 mW.

Unless another run is named, the 1.1 figures come from the release run of
1.1 (record *Release 1.1 sign-off*) and the 1.2 figures from the recorded run
of ``signoff/dereverb-lp.toml`` at commit ``e1b9822`` (section Recorded run
below). The tables by unit, kind and clock are written by
``scripts/power_table.py`` from the power check's instance table
(``power/instances.tsv``), the final netlist and the run's activity; the
before-and-after tables of slack, clock and power figures by
``scripts/release_compare.py`` from the two runs' ``report.json``.

Where the power went in 1.1
===========================

.. list-table:: 1.1 power by kind (release run of 1.1, 42.20 mW)
   :header-rows: 1

   * - Kind
     - Cells
     - mW
     - Share
   * - flip-flops
     - 15,650
     - 24.99
     - 59.2%
   * - clock tree buffers
     - 2,490
     - 11.53
     - 27.3%
   * - logic
     - 123,190
     - 4.16
     - 9.9%
   * - memories
     - 12
     - 1.51
     - 3.6%
   * - the coarse clock gate
     - 1
     - 0.003
     - 0.0%

.. list-table:: 1.1 flip-flops and tree by clock
   :header-rows: 1

   * - Clock
     - Flip-flops
     - Flip-flop mW
     - uW a flip-flop
     - Tree buffers
     - Tree mW
   * - ``core_clk``, always on
     - 1,179
     - 5.87
     - 4.98
     - 247
     - 4.43
   * - ``band_clk``, behind the coarse gate (enable duty 0.226)
     - 14,168
     - 18.49
     - 1.31
     - 2,197
     - 6.78
   * - ``fabric_clk``
     - 303
     - 0.63
     - 2.07
     - 46
     - 0.32

The tree's power lies in its last levels: the leaf level (level 10 from the
port, 1,796 buffers, most of them drive-4) took 4.86 mW, level 12 2.53 mW and
level 9 1.49 mW; the 49 buffers of levels 0 to 4 took 0.53 mW.

.. list-table:: 1.1 power by unit (flip-flops; logic carries no unit name
                after flat synthesis and counts as one row)
   :header-rows: 1

   * - Unit
     - Flip-flops
     - mW
     - Output moves per clock edge of its largest groups
   * - ``u_core.u_vectors``
     - 5,834
     - 6.31
     - ``x`` 0.0002, ``u`` 0.0005, ``k_vec`` 0.0011, ``y_vec`` 0.0004
   * - ``u_core.g_lane`` (two lanes)
     - 3,080
     - 5.05
     - 0.19 to 0.28 (pipeline stages that load every clock)
   * - logic (all units)
     - 123,190 cells
     - 4.16
     -
   * - ``u_history``
     - 504
     - 2.52 (and its memory 0.14)
     - ``hist_data`` 0.0011, ``queue_data`` 0.0004
   * - ``u_core.u_sequencer``
     - 1,626
     - 2.43
     - ``pipe`` 0.22, ``hold_flags`` 0.0000
   * - ``u_core.u_xbar``
     - 1,081
     - 1.53
     - ``bank_wdata`` 0.032
   * - ``u_core.u_gain``
     - 1,137
     - 1.49
     -
   * - ``u_output_framer``
     - 306
     - 1.40
     - ``store`` 0.0001 (on ``core_clk``)
   * - ``u_core_regs``
     - 216
     - 1.19
     -
   * - eleven memory units (``u_pbank_*``, ``u_gbank_*``)
     - 704
     - 0.88 (and their memories 1.37)
     -
   * - all others (power weights, reciprocal, framer in, register slave,
       crossings, synchronizers)
     - 1,162
     - 2.19
     -

The enable duty of the large register groups, measured on the same workload
run as the duty of the enables that the 1.2 gates take (the enables are the
same logic as the 1.1 multiplexer selects): ``u_core.u_vectors`` 0.0005 of the
time (712 gates, 5,696 flip-flops), ``u_history`` 0.0040, ``u_core.u_gain``
0.0006, ``u_output_framer`` 0.0005, ``u_core_regs`` under 0.0001,
``u_core.u_recip`` 0.0060, ``u_core.u_sequencer`` 0.018. The coarse gate's
enable is high 0.226 of the time.

What this decided: 1.1 clocked every flip-flop at the full rate of its
clock, and 9,868 of them (the vectors, history, framers and registers)
loaded under an enable that is open well under 1% of the time. A flip-flop
takes about 5.5 uW from its clock pin alone at 128 MHz, and its clock
reaches it through the tree's leaf buffers. Gating those banks takes both
their clock-pin power and the leaf buffers behind them; the lanes' pipeline
registers and the sequencer's pipe load on every clock and gain nothing.

Clock gating at synthesis
=========================

Synthesis gates a bank of registers that share an enable with
``sg13g2_slgcp_1``, the approved integrated gate, in place of its enable
multiplexer (``tools/synth_gated.tcl``). Three things about the gating were
found on the full design before it gated the core (``tools/README.rst``,
section Synthesis):

* An enable on a path that a timing exception reaches keeps its multiplexer.
  With ``constraints/func.sdc``, whose bounds on the crossings and on the
  reset ports reach every core register, 28 gates took 210 bits of the fabric
  domain and no core bit. Synthesis therefore reads
  ``constraints/synth_gating.sdc``: the two clocks are asynchronous groups and
  the reset ports plain inputs timed to their clock. Layout and sign-off keep
  ``func.sdc``, whose bounds are checked there.
* ``test_mode``, held by case analysis alone, counted as an untimed input, and
  it reaches every core reset through the bypass of ``reset_sync``;
  ``synth_gating.sdc`` gives it and ``scan_en`` an input delay as well.
* Banks hold at most 8 bits, whatever the most bits a gate may take.

.. list-table:: The least bank width (synthesis of the 1.1 RTL, same
                constraints)
   :header-rows: 1

   * - Least bits a gate
     - Gates
     - Bits gated
     - Cells
     - Cell area (um2)
   * - none (1.1)
     - 0 (the coarse gate only)
     - 0
     - 122,645
     - 1,757,424
   * - 4
     - 1,319
     - 7,546
     - 105,581
     - 1,638,358
   * - 8
     - 938
     - 7,446
     - 105,704
     - 1,631,423
   * - 16
     - 935
     - 7,429
     - 105,415
     - 1,620,583
   * - 8, most bits 16, 32 or 64
     - 938
     - 7,446
     - 105,146
     - same gates as 8

A width of 4 gates 100 more bits with 381 more gates. A gate on the ungated
clock takes about 1.9 uW from its clock pin at 128 MHz (0.64 uW on average in
1.2, where most stand behind the coarse gate), against about 1.2 uW that a
gated bit saves, so the 381 gates cost about twice what the 100 bits gain.
From 8 bits on the gates are nearly the same (938 and 935), since the enables
come as words of 32 to 128 bits; 8 is taken (``GATE_MIN_BITS`` in
``flow/lp.mk``). The gated netlist has 16,941 fewer cells than 1.1's, since
each gated bit loses its multiplexer. No power weight was given to synthesis:
the gates are chosen by enable alone, and the bits left ungated have no
enable (``pipe``, the lanes) or share it with fewer than 8 bits.

Every gate's test enable ``SCE`` is put on ``scan_en`` after the floorplan
(``flow/clock_gate_scan.tcl``: 938 moved, the coarse gate's already there),
since synthesis ties it low. In shift every gate is then open, and ``make
lp-check-check-scan`` shifts through all 16 chains with the gates in their
clock paths. ``make lp-sce-off`` ties the test enable of one gate
(``clockgate$_100``, 8 bits of ``u_history``) low in a copy of the final
netlist and runs the same shift test, which must fail: it failed with chain
11 unknown from shift 1023 and chain 12 losing its pattern at shift 1024.

The gating check budget
=======================

Synthesis estimates the clock tree itself (the constraints give no latency),
with a tree behind each gate ("a tree of 699 ps, more behind clock gates" in
its estimate), and times every enable against the earlier clock at the gate,
so a late enable keeps its multiplexer. None was late (0 bits with a late or
untimed enable). The sign-off ``slack`` check times the gating checks with the
rest at every corner; ``make lp-clock-report`` times them alone on the final
layout:

.. list-table:: Clock gating checks at the gates' enables (``make
                lp-clock-report``, 939 gates with the coarse one, flow
                extraction)
   :header-rows: 1

   * - Corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - slow (1.08 V, 125 C)
     - +1.23
     - +0.68
   * - fast (1.32 V, -40 C)
     - +3.09
     - +0.24

The memory interface and port registers were left to the gating where they
have enables: the history memory's address and write data (73 bits), the
input framer's beat registers (72), the output framer's ``m_axis_tdata`` and
``m_axis_tlast`` (33) and the register slave's ``hrdata`` (32). Their plan
still holds in the sign-off run: the ``clocks`` check (port skew under its
limit) and the ``slack`` check pass, and the memories are clocked ahead of
their read registers as in 1.0 (``memory_offset.txt`` of the tree stage,
0.37 to 0.52 ns at the slow corner after repair, against a target of 0.40 ns; 1.0 and 1.1: 0.31 to 0.50 ns).

Clock tree through the gates
============================

The tree is built through the gates as in 1.0 (``flow/cts.tcl``, fanout 8,
skew bound 0.15 ns), so each gate is a sink of the ungated tree and its bank
gets a tree of its own. Each gated net's root takes the tree's root buffer;
behind the gates those buffers switch only with their enables and took
0.03 mW in all. Two trees were compared at the tree stage on the placement of
1.2, with the power of the attempt-1 activity estimated by OpenROAD on the
tree stage's DEF (estimated parasitics):

.. list-table:: Tree variants at the tree stage (estimate)
   :header-rows: 1

   * - Tree
     - Clock group mW
     - Total mW
     - Setup slack (ns)
     - Hold slack fast (ns)
   * - sink clusters picked by the tree builder (attempt 1)
     - 8.01
     - 28.4
     - +0.18
     - +0.10
   * - sink clusters driven by ``sg13g2_buf_2``
     - 7.39
     - 27.5
     - +0.01
     - +0.10
   * - the same, and no drive-16 buffer but at the root
     - 7.52
     - 27.7
     - +0.46
     - +0.01

A drive-4 buffer takes 0.038 pJ a cycle inside against 0.020 pJ for a drive-2
one, and the tree's last level switches with every band clock. The second
variant was taken (``LP_SINK_BUFFER``): the third saved less and left 0.01 ns
of fast hold; the second's setup slack at the tree stage was repaired by the
routing and ECO stages.

.. list-table:: Clock trees of 1.1 and 1.2 (``make lp-clock-report``, flow
                extraction; latency and skew over the registers, gates and
                memories left out)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - ``core_clk`` clock gates (fine)
     - 0
     - 910
   * - ``core_clk`` buffers: drive 16 / 8 / 4 / 2
     - 125 / 574 / 1,733 / 12
     - 787 / 419 / 56 / 2,553
   * - ``core_clk`` levels of buffers
     - 13
     - 13
   * - ``core_clk`` latency, mean, slow / fast (ns)
     - 2.150 / 0.931
     - 2.179 / 0.957
   * - ``core_clk`` skew, slow / fast (ns)
     - 0.432 / 0.185
     - 0.388 / 0.122
   * - ``fabric_clk`` clock gates
     - 0
     - 28
   * - ``fabric_clk`` buffers: drive 16 / 8 / 4 / 2
     - 7 / 39 / 0 / 0
     - 13 / 9 / 15 / 65
   * - ``fabric_clk`` levels of buffers
     - 3
     - 6
   * - ``fabric_clk`` latency, mean, slow / fast (ns)
     - 0.452 / 0.195
     - 0.828 / 0.355
   * - ``fabric_clk`` skew, slow / fast (ns)
     - 0.019 / 0.008
     - 0.070 / 0.039

Of the 787 drive-16 buffers of ``core_clk``, 681 stand behind gates as the
roots of their banks' trees, and 1,368 of its drive-2 buffers drive the gated
banks' sink clusters; behind the gates the tree holds 2,076 buffers of
``core_clk`` and 52 of ``fabric_clk``, which switch only with their enables. The ``fabric_clk`` tree is deeper and later
since its registers now hang behind 28 gates; its skew stays far under the
port skew limit, which the ``clocks`` check holds.

.. image:: power_clock_tree.png
   :width: 900

The picture shows the clock nets of the 1.2 layout (``make lp-pictures``,
``flow/clock_picture.tcl``) over the placed cells: the ungated trunk in the
centre column and the gated banks' trees beside the vector registers and in
the memory channels.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - ``power_mw``
     - Result
   * - 1
     - clock gates at synthesis, tree as in 1.0
     - 28.144
     - ``--only power,slack``: slack passed (setup +0.395 ns, hold +0.118 ns);
       power over the target by 0.14 mW
   * - 2
     - sink clusters driven by drive-2 buffers
     - 27.238
     - whole run: 29 checks passed; ``slack`` failed on one path at the slow
       corner, ``u_core.u_pbank_3.rdata[27]`` to ``u_core.u_xbar.a_q[91]``,
       by 0.062 ns
   * - 2, closed
     - the ECO stage times late paths on its extraction with the capacitance
       times 1.12 and early ones times 0.88, as sign-off's corners do
     - 27.273
     - whole recorded run: ``SIGNOFF PASS dereverb-lp: 30 passed``; setup +0.353 ns, hold +0.142 ns

The path that failed in attempt 2 ran through weak cells on long nets from a
west memory's read register to the crossbar (a drive-1 flip-flop into 190 fF,
slews over 1 ns). The ECO stage read 0.66 ns of slack on it, sign-off -0.06
ns: the flow extracts with the rules' capacitance as it stands, and sign-off
takes it times 1.12 at the slow corner, which such nets feel most. The ECO
stage of 1.2 now writes its extraction, scales it (``flow/spef_scale.py``)
and times each round on the scaled copies (``ECO_RC_FACTORS`` in
``flow/lp.mk``; 1.0 and 1.1 keep their ECO as it was, and ``make`` rebuilds
their DEFs equal by content to their releases). On the same path the scaled
copy read -0.04 ns before the change. The ECO then started from -0.349 ns of
total negative slack on the scaled view and ended with none.

Timing, clocks and size before and after
========================================

From the release run of 1.1 and the recorded run of 1.2, written by
``scripts/release_compare.py`` from their ``report.json``:

.. list-table:: Worst slack by mode and corner (sign-off extraction, 5% OCV)
   :header-rows: 1

   * - 
     - 1.1
     - 1.2
     - change
   * - func slow setup (ns)
     - +0.501
     - +0.353
     - -0.149
   * - func slow hold (ns)
     - +0.385
     - +0.414
     - +0.029
   * - func typ setup (ns)
     - +2.152
     - +2.152
     - +0.001
   * - func typ hold (ns)
     - +0.215
     - +0.249
     - +0.034
   * - func fast setup (ns)
     - +2.825
     - +2.962
     - +0.137
   * - func fast hold (ns)
     - +0.104
     - +0.142
     - +0.038
   * - shift slow setup (ns)
     - +31.169
     - +32.161
     - +0.992
   * - shift slow hold (ns)
     - +0.385
     - +0.414
     - +0.029
   * - shift typ setup (ns)
     - +34.335
     - +34.938
     - +0.603
   * - shift typ hold (ns)
     - +0.215
     - +0.249
     - +0.034
   * - shift fast setup (ns)
     - +36.096
     - +36.506
     - +0.410
   * - shift fast hold (ns)
     - +0.104
     - +0.142
     - +0.038

.. list-table:: Clock figures (sign-off's clocks check)
   :header-rows: 1

   * - 
     - 1.1
     - 1.2
     - change
   * - clock latency (ns)
     - 2.308
     - 2.326
     - +0.018
   * - clock skew (ns)
     - 0.512
     - 0.379
     - -0.132
   * - port skew (ns)
     - 0.296
     - 0.177
     - -0.119
   * - clock slew (ps)
     - 63.6
     - 109.3
     - +45.7

.. list-table:: Power on the workload run, typical corner, functional mode
   :header-rows: 1

   * - 
     - 1.1
     - 1.2
     - change
   * - total (mW)
     - 42.20
     - 27.27
     - -14.92 (-35%)
   * - sequential (flip-flops, clock gates) (mW)
     - 24.99
     - 14.34
     - -10.65 (-43%)
   * - clock tree (mW)
     - 11.53
     - 7.03
     - -4.51 (-39%)
   * - logic (mW)
     - 4.16
     - 4.39
     - +0.23 (+6%)
   * - memories (mW)
     - 1.51
     - 1.51
     - +0.00 (+0%)
   * - of which internal (mW)
     - 32.71
     - 19.75
     - -12.95 (-40%)
   * - of which switching (mW)
     - 9.46
     - 7.49
     - -1.97 (-21%)
   * - of which leakage (mW)
     - 0.03
     - 0.03
     - +0.00 (+1%)
   * - workload energy (nJ)
     - 91981.10
     - 59451.93
     - -32529.17 (-35%)

.. list-table:: Size
   :header-rows: 1

   * - 
     - 1.1
     - 1.2
     - change
   * - synthesized cells
     - 122,645
     - 105,704
     - -16,941
   * - registers
     - 15,650
     - 15,650
     - +0
   * - placed cells
     - 143,012
     - 132,049
     - -10,963
   * - cell area (um2)
     - 2,163,498
     - 2,114,411
     - -49,087
   * - utilization (%)
     - 82.3
     - 81.2
     - -1.0
   * - wire length (um)
     - 8,657,644
     - 8,532,234
     - -125,410
   * - vias
     - 1,071,892
     - 1,001,301
     - -70,591


Hold rose at every corner, and the setup margin at the slow corner fell from
+0.501 to +0.353 ns. The worst paths of 1.2 end at the crossbar's operand
registers (``u_core.u_xbar.a_q``) from the sequencer's pipe and from the
memories' read registers, none of them gated, over the long wires of the new
placement. Attempt 1, placed anew with 1.0's tree, gave +0.395 ns, so the
new placement of the gated netlist took about 0.11 ns and the drive-2 sink
clusters another 0.04 ns; the latter buys 0.9 mW (attempts 1 and 2) and is
kept. The clock slew at the registers rose from 64 to 109 ps with the drive-2
clusters, within the electrical limits and their 20% margin (below). The
port skew fell from 0.296 to 0.177 ns, with the gated port registers
(``m_axis_tdata``, the input beat registers, ``hrdata``) counted.


Candidates for a later RTL revision
===================================

Registers that load on every clock while their output rarely moves, which
synthesis cannot gate because their RTL gives them no enable, with the power
their flip-flops take in 1.2 (attempt-2 run). A load enable would save most
of it; the estimate takes 0.19 uW a flip-flop as what a gated bit keeps.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - mW in 1.2
     - Output moves per clock edge
     - Estimated saving (mW)
   * - ``u_core.u_sequencer.hold_flags``
     - 512
     - 0.63
     - 0.0000
     - 0.53
   * - ``u_core.u_xbar.bank_wdata``
     - 704
     - 0.92
     - 0.032
     - 0.79
   * - ``u_history.u_hist.rdata`` (on ``core_clk``)
     - 64
     - 0.28
     - 0.0028
     - 0.27
   * - ``u_core_regs.band_request`` and ``bands_unsent`` (on ``core_clk``)
     - 64
     - 0.35
     - 0.0000
     - 0.34
   * - ``u_history.slot_words`` (7-bit words, under the least bank)
     - 42
     - 0.23
     - 0.0000
     - 0.22

Together about 2.2 mW. The lanes' pipeline (3,080 flip-flops, 5.0 mW) and the
sequencer's ``pipe`` (892, 1.5 mW) move on a fifth to a quarter of their
clocks while a band runs and need their clock.

Electrical margin, grid and routing margin
==========================================

* Electrical margin (``make lp-check-check-margin``, sign-off's slow-corner
  extraction against 80% of the library's slew and load limits): 0 pins over
  the reduced slew limit, 0 over the reduced load limit.
* Grid current density (``make lp-check-check-grid``, sign-off's IR run):
  18 of 18 layers and vias within the LEF's DC limits; the highest, Metal1 on
  VDD, 0.077 of 1.0 mA/um (1.1: 0.116). Static IR drop passed in the
  ``ir`` check.
* Routing margin: the project's own target is no gcell edge over the
  adjusted capacity in the final global route. The new placement brought
  the count from 222 edges (1.0 and 1.1) to 117 (150 tracks), all with free
  tracks and routed with no violation, so the target is **not met**. The
  cause is the one of 1.0 (record *Closure*): 66 of the edges lie in the west
  middle channel and 68 at its mouth, where the strap columns of the grid
  meet the vector logic, and the frozen outline and grid leave it in place.
  ``flow/congestion_map.py`` on the final global route::

      overflow over the die: 150 tracks on 117 gcell edges
      channel 2 (west): 98 tracks on 66 gcell edges
      channel 2 mouth: 100 tracks on 68 gcell edges
      channel 6 (east): 8 tracks on 7 gcell edges
      centre column: 18 tracks on 15 gcell edges

.. image:: power_congestion.png
   :width: 720

.. image:: power_layout.png
   :width: 720

The routed 1.2 layout (``make lp-pictures``) in the outline of 1.1.

Power at the operating point
============================

Own figures, from the same power check on the same layout and workload run
but with the activity counted over a window (``signoff/dereverb-lp-hop.toml``,
``--only power``, run after the recorded run): from the first input beat of
frame 4 (618,261.21 ns, ``make lp-frame-times``) to the end of the run
(2,179,882 ns), which holds frames 4 to 7 at the real hop of 500 us (frames 0
to 3 come back to back at the start and are left out).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
   * - power over frames 4 to 7
     - 22.997 mW
   * - window
     - 1,561.62 us: frames 4, 5 and 6 with their whole hops, frame 7 to its
       last output word and 0.7 us after it
   * - energy per frame
     - 11.50 uJ (the window's mean power times the 500 us hop)
   * - energy in the window
     - 35.91 uJ

Frame 7's hop is cut short by the end of the run after its processing, so the
window holds more processing per microsecond than a long run at the hop
would, and the figures are on the high side. The same window was not run on
the 1.1 layout. On the attempt-2 layout the same configuration gave
22.963 mW.

Own checks on the 1.2 layout
============================

Each ran on the layout of the recorded run (``make lp-check-NAME``, with the
patched RTL):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - passed: the outline frozen from the 1.1 final DEF, sized at 0.659 for
       the 1.1 netlist, which this netlist with scan flip-flops fills to
       0.616; pins, memories, keep-outs, gaps, 16 chains
   * - ``check-layout``
     - passed: 0 router markers, 0 antenna violations, 0 unrouted nets; the
       flow's slack
   * - ``check-cells``
     - ``APPROVED CELLS PASS`` on the synthesized, placed, clock-tree and
       final netlists and layouts, the 939 gates and their latches included
   * - ``check-scan``
     - ``scan: PASS, 16 chains over 2112 shifts``, every gate in its clock
       path
   * - ``lp-sce-off``
     - the shift test failed, as it must, with one gate's test enable tied
       low: chains 11 and 12
   * - ``check-xprop``
     - passed on the RTL and the final netlist: control outputs known after
       every reset
   * - ``equivalence``
     - final netlist against the synthesized one: EQUIVALENT in 5 s; the
       synthesized against the patched RTL: EQUIVALENT in 40 s
   * - ``check-views``
     - ``VIEWS CHECK PASS``
   * - ``check-grid``, ``check-margin``
     - passed (above)
   * - ``check-antenna``
     - passed: the strict copy of the kit's antenna deck on the final GDS, 31 rules, 0 markers

Recorded run
============

``signoff run signoff/dereverb-lp.toml --record`` at commit ``e1b9822``,
on the layout that ``make lp-views`` builds there, wrote the 19 figures of
``dereverb-lp`` into ``runs/signoff.csv`` and left the rows of 1.0 and 1.1 as
they were::

    SIGNOFF PASS dereverb-lp: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: synth_cells=1.057e+05 power_mw=27.273 setup_slack_ns=0.35275 hold_slack_ns=0.14153
             timed_endpoints=70811 exceptions=17 excepted_endpoints=453

The ``frozen`` check passed on the pins, pin order and outline of the 1.1
final DEF, and ``equiv`` and ``rtl`` passed with the gates proved as
enables. Sign-off of the three configurations in one release run
(``make signoff SIGNOFF_FLAGS=--release``) was made after this record, at
the release commit ``9d8cbe1``, and gave ``SIGNOFF PASS`` for all three with
every figure of 1.2 as recorded here (record *Release 1.2 sign-off*).

CI
==

``.ci/run`` now builds 1.2 through detailed routing beside the 1.0 and 1.1
layouts, runs the sign-off command with ``--early`` on the placed 1.2 DEF
(3 passed) and with ``--only lock,design,bench`` (2 passed, lock not
applicable in the clone), the scan, approved-cell and equivalence checks on
the final 1.2 netlist, and ``make lp-sce-off``; the function checks of 1.0
(bench, coverage, mutants) run beside the layout builds. On a clean clone at
commit ``e1b9822`` with an empty ``HOME`` it ended with ``ci: done`` after
2,172 s (36 minutes, against an aim of 45), and the 1.2 DEF it built was the
same by content as the one of the recorded run. At commit ``9ea4380``, with
the record in, it passed again in 2,376 s (40 minutes, beside the extra DRC
run below).

Not run
=======

* The kit's extra DRC rules on the 1.2 layout
  (``signoff/dereverb-lp-extra.toml``) have not run to their end. Started
  beside the recorded run, the run was stopped when the machine's memory ran
  short (45 of 47 GB in use). Started again alone (``--only drc -j 3``), five
  of its six extra rule files ended with 0 markers each (``extra1`` to
  ``extra5``, 805 to 2,557 s each), and ``extra0`` and the main decks were
  still running after 82 minutes when this record was written, so the
  ``drc`` check of that configuration had no verdict when this record was
  written. The main decks passed in the recorded run. A later run of that
  configuration, at the release commit, ended with all 862 rules and no
  marker (record *Release 1.2 sign-off*, section The kit's extra DRC rules
  on 1.2).
* No power weight at synthesis, no sizing down for power and no other
  means: the target was met by the gates and the tree.

