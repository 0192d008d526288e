=============
Second layout
=============

The second layout takes the fixes that the first sign-off run asked for: the
busy register before ``u_busy_sync``, two rows between memories that stand
back to back, a buffer on every port and a 10% margin on slew and load
repair. It also adds 20 um to the west and east margins, for the routes that
run between the channels of one stack along the die edge, and 1,680 antenna
diodes beside the memory pins, because the memory views carry no antenna
areas and the router cannot judge the nets that cross a memory edge.

The floorplan check holds the gaps between memories that stand back to back.
They come out at 9.0 um, two rows rounded to the row grid. Run with the least
gap set to 9.5 um, the check failed on all four pairs::

    FAIL  back-to-back gaps: u_gbank_0 and u_pbank_3 9.00 um apart; u_pbank_2 and
          u_pbank_1 9.00 um apart; u_pbank_8 and u_pbank_7 9.00 um apart; ...

Placement
=========

The global router's estimate at placement fell from 22,943 tracks over on
1,379 edges (run stacks-2) to 939 tracks on 499 edges, most of them in the
west middle channel (``u_pbank_2`` and ``u_pbank_3``) and its mouth::

    overflow over the die: 939 tracks on 499 gcell edges
    channel 2 (west): 781 tracks on 401 gcell edges
    channel 2 mouth: 385 tracks on 192 gcell edges

Setup after placement was +0.465 ns, as in stacks-2, on the same memory read
paths.

Global route
============

The first global route after the tree ended with every crowded edge keeping
free tracks (1,179 edges over their adjusted capacity). The repair on global
routes then inserted 1,021 slew and load buffers and 542 timing buffers and
resized 3,824 cells. Routed again incrementally, those nets left 101 gcell
edges with no free track, in the west middle channel and along the die edge
beside it, and the stage stopped before detailed routing::

    [INFO GRT-0752] Incremental routing of 5 nets left an overflow of 750.
    global route: 567 gcell edges over their adjusted capacity, some without

The nets along the die edge came from the gain unit (``u_mul2.y``), which
the placer had put in the west top channel, and from the vector registers in
the west middle channel. The same run without the slew margin at this step
stopped in the same way (593 edges, some without), so the margin was not the
cause. The route stage now routes the whole design again after the repair.
That left 789 edges over their adjusted capacity, all with free tracks, and
detailed routing closed.

A trial that capped the channels at 65% density with partial placement
blockages was stopped at placement: the detailed placer counts such a
blockage as full, and legalization had 55,075 sites too few.

Result
======

.. list-table::
   :header-rows: 1

   * - Step
     - stacks-2
     - stacks-3
   * - global route after repair, slow setup
     - +0.11 ns
     - -0.22 ns, TNS -0.56 ns
   * - detailed route
     - 0 router, 0 antenna violations
     - 0 router, 0 antenna violations
   * - ECO stage
     - 616 hold buffers
     - 429 hold buffers, 813 nets routed again
   * - finished, extracted, func slow
     - setup +0.02 ns, hold +0.17 ns
     - setup +0.26 ns, hold +0.13 ns
   * - finished, extracted, func fast
     - hold +0.13 ns
     - hold +0.11 ns
   * - cells without fillers
     - 140,181 placed
     - 145,301, of which 1,681 antenna diodes

The stage times on 8 threads were 75 s for placement, 134 s for the tree,
235 s for routing with the second global route, and under 20 s each for the
ECO, finishing, GDS and the views.

Scan ports
==========

A whole sign-off run was started on stacks-3 from a clean checkout and
stopped after its first half hour, once these had failed::

    fail unlisted/func: 1 crossings with no [[crossing]] entry:
      u_regs.frame_count[10] (fabric_clk) to scan_out[9] (core_clk)
    fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row
    fail pending/port_buffers: nothing fails under the pending row

The busy crossing, the slew pins and the port buffers were closed. The scan
stitch gave ports by position, so the fabric_clk chain had moved from the
port that the configuration's crossing entry expected to ``scan_out[9]``,
which the functional SDC times against ``core_clk``. The stitch now gives the
core_clk chains ports 0 to 14 and the fabric_clk chain port 15, and both SDCs
time ``scan_in[15]`` and ``scan_out[15]`` against ``fabric_clk``. A separate
run of the DRC decks on stacks-3 was clean (1,366 s on 4 threads), so NW.b1 is
closed by the gaps between memories.

The SDC change moved timing-driven placement (run stacks-4). Its global route
at placement had 1,438 tracks over on 687 edges, and the routed layout
closed with no router or antenna violation:

.. list-table::
   :header-rows: 1

   * - Step
     - stacks-3
     - stacks-4
   * - global route after repair, slow setup and fast hold
     - -0.22 ns, +0.01 ns
     - -0.74 ns, -0.17 ns
   * - global route after repair
     - 789 edges over adjusted capacity, all free
     - 893 edges over adjusted capacity, all free
   * - ECO stage
     - 429 hold buffers, 813 nets routed again
     - 827 hold buffers, 1,617 nets routed again
   * - finished, extracted, func slow
     - setup +0.26 ns, hold +0.13 ns
     - setup +0.07 ns, hold +0.35 ns
   * - finished, extracted, func fast
     - hold +0.11 ns
     - hold +0.12 ns
   * - cells without fillers
     - 145,301
     - 143,932

ECO margin
==========

A whole sign-off run on stacks-4 from a clean checkout was stopped after
twenty minutes, once the timing checks had reported::

    fail capacitance/func/slow_1p08V_125C: 1 pins over;
      worst u_core.u_pbank_3.rdata[60]$_DFF_P_/Q 308.2 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.16055 ns (at least 0),
      u_core.u_sequencer.pipe[0][4][23]$_DFF_PP0_/Q to u_core.u_vectors.b_q[33]$_DFF_P_/D
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

Every other check that had finished passed, crossings included. The flow
timed the same path at +0.088 ns with the rules' nominal capacitance. The
path runs from the sequencer through two ``sg13g2_buf_1`` fanout buffers that
each drive about 130 fF at 0.8 ns of slew, which the extra 12% of
capacitance made 0.25 ns slower. The ECO stage now runs two rounds on the
extracted layout, each repairing setup to a margin of 0.3 ns and loads and
slews to 20% under their limits, then routing the touched nets again.

.. list-table::
   :header-rows: 1

   * - Step
     - stacks-4
     - stacks-4 ECO
   * - ECO stage
     - one round, 827 hold buffers, 1,617 nets routed again
     - round 1: 47 cells resized, 831 hold buffers, 1,773 nets; round 2:
       86 hold buffers, 184 nets; 0 router violations
   * - finished, extracted, func slow
     - setup +0.07 ns, hold +0.35 ns
     - setup +0.31 ns, hold +0.35 ns
   * - sign-off slack, func slow setup
     - -0.161 ns
     - +0.254 ns
   * - sign-off slack, worst hold
     - passed
     - +0.076 ns
   * - sign-off electrical
     - 2 items failed (one net at 308.2 fF)
     - passed

The sign-off run on stacks-4 ECO is in *Second sign-off*.
