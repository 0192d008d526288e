=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. Findings R1 to R14 come from the
review of the first plan and S1 to S4 from the review of the plan with those
fixes in. Every fix below is part of the *Dereverberator specification*.
Findings P1 and P2 came from the first layouts, V1 to V3 from the review of
release 1.0, and L1 to L5 from the review of the release 1.2 plan (power
recovery by clock gating in the frozen 1.1 outline). The findings of the
review of release 1.2 and of the release 1.3 plan (spare cells) stand in a
table of their own below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The P update ``(P - k u^H) / lambda`` needed a multiply after the
       accumulator, which the lane lacked. Two passes per element made 613
       operations a band, 205 cycles on three lanes and 307 on two, which
       misses 10,000 cycles a frame with back-to-back frames.
     - serious
     - A scaling stage (two multipliers) after each lane's accumulator, and
       multipliers and an adder of the gain unit's own for ``Re(x^H u)``.
       474 operations, scheduled in 162 cycles on three lanes and 237 on
       two.
     - Schedule generator's cycle counts for 2, 3 and 4 lanes. ``workload``
       with back-to-back frames, ``frame_cycles`` and ``band_cycles``.
   * - R2
     - With the gain path of band b overlapping ``P x`` of band b+1, single
       ``e`` and ``lamL`` registers are overwritten before band b's G update
       and output use them. Every tap and output would be wrong.
     - serious
     - ``e``, ``y`` and ``lamL`` double-buffered by band parity, like ``x``
       and ``u``.
     - Bit-exact comparison with the model in every run, at each lane count
       that the testbench builds.
   * - R3
     - The history bank has one port. A burst input writes a word every
       other cycle while a band reads nine words, so accesses meet in the
       first 128 cycles of every frame.
     - serious
     - Reads on even cycles, framer writes on odd cycles (at most one word per
       two beats).
     - ``workload`` at one beat a cycle and ``stalls`` with random valid
       gaps, bit-exact.
   * - R4
     - With a clamp on the diagonal alone, the unexcited block grows by
       ``1/lambda`` a frame when the far pair drops. Off-diagonals pass the
       clamp within about 11 frames, P becomes indefinite, and on return
       ``a < 0`` corrupts the band until a reset.
     - serious
     - Growth hold, in which held elements are updated with scale 1 in place
       of ``1/lambda``. Per row since S1, with threshold H since S4.
     - ``farpair``, bit-exact against the model, which stops on
       ``a < lamL``, ``lamL <= 0`` or ``|P_ij| > C`` in any update while it
       writes the vectors. The RTL asserts ``a >= lamL > 0`` in the gain
       unit.
   * - R5
     - With ``fabric_rst_n`` released through a two-stage synchronizer, the
       slave shows ``ahb_hreadyout`` high while still in reset, so a transfer
       in the first cycle completes OKAY and is lost.
     - serious
     - ``fabric_rst_n`` released synchronously to ``fabric_clk`` and taken
       directly by the AHB-Lite registers, with recovery and removal timed
       from the port.
     - ``resets``, a write and a read in the first cycle after each fabric
       reset. Placed and routed timing of recovery and removal.
   * - R6
     - A reset of one domain during a four-phase handshake strands the other
       half, which gives a repeated frame done (a spurious interrupt) or a
       hung handshake. A core reset alone also loses the configuration held
       in the fabric.
     - serious
     - Each reset synchronized into the other domain, clearing both ends of
       every crossing. Configuration sent again after each reset. Minimum
       reset lengths derived with both clocks running.
     - ``resets``, each reset alone and both together at the minimum length,
       from a random start state, in each cycle of both handshakes, then an
       access in the first cycle after each.
   * - R7
     - An early ``tlast`` either deadlocks the framer against the overwrite
       rule or shifts every later frame, so band 0 adapts another band's
       state. A missing ``tlast`` writes beat 128 into the next slot.
     - serious
     - A frame ends at beat 127 or at ``tlast``. Missing samples are zero,
       beats after a missing ``tlast`` are dropped up to the next ``tlast``,
       and an error bit is set.
     - ``framing``, ``tlast`` on beats 0, 59 and 126 and a frame without it,
       each followed by good frames compared bit-exact.
   * - R8
     - Ranges of (0, 1] and > 0 accept values that flush to zero or give a
       ``1/lambda`` near 8.5e37, so one write saturates P in every band.
     - serious
     - Forgetting factor only normal in [0.5, 1], floor only in
       [2^-60, 4], other writes rejected with a status bit. ``frecip(0)`` is
       the largest finite value.
     - ``regs``, writes of 0, a subnormal, a negative value, NaN, infinity,
       0.49 and 1.01 rejected and flagged with the old value in use.
   * - R9
     - The outline was sized from 1.9 mm2 of cells without scan flip-flops
       and scaling stages, where about 2.3 mm2 were to come, and two
       220 um channels carry about 850 crossing wires at three lanes (77% of
       their tracks) and 114% at four.
     - serious
     - Outline from the netlist with scan flip-flops. The plan estimated
       about 6.2 mm2 of core for three lanes (2,950 x 2,100 um, channels
       about 300 um). At RTL freeze the two-lane netlist fixed the core at
       2,596.80 x 1,855.98 um (4.82 mm2) in a die of 2,657.28 x
       1,878.66 um, and the two stacks of P1 took the place of the bank map
       that kept crossbar traffic within a logic band.
     - ``scripts/check_floorplan.py`` in CI (core sizing and aspect ratio),
       0.659 of the core beside the macros and 1.40 to 1 in the *Second
       sign-off*. Utilization, all instances over the core, starts at 78.7%
       against the 66% asked (``make check-utilization``, listed in
       ``signoff/pending``). Placement and global
       route records in ``runs/`` (*Floorplan*, *Second layout*).
   * - R10
     - A row-order reduction is a chain of 16 dependent adds, so the gain
       path takes 62 to 98 cycles and the last band's path is never hidden.
     - minor
     - Four interleaved partial sums combined in a fixed order, independent
       of the lane count. Gain path about 60 cycles.
     - Schedule generator's cycle counts. ``frame_cycles`` and
       ``band_cycles`` in ``workload``.
   * - R11
     - A band reset done as writes costs at least 16 cycles of 210, and
       clearing history erases input of the next frame already written.
     - minor
     - No writes. A reset-pending band takes ``p0 I`` and 0 as operands and
       its update rewrites all its words. History is never cleared.
     - ``bandreset``, one band and all 32 in mid-traffic, with
       ``band_cycles`` within its bound.
   * - R12
     - SRAM hold is up to about 1.4 ns at the slow corner and 0.65 ns at the
       fast corner. Padding every pin would take 900 to 1,800 delay cells.
     - minor
     - SRAM clock pins arrive a designed offset ahead of their registers.
       The rest is padded with approved delay cells in the pin strip, counted
       in the cell budget.
     - Placed and routed timing at both corners, with hold at the SRAM pins
       listed in ``runs/``.
   * - R13
     - A four-lane exception for the accumulation loop was void, because 18
       sums over four lanes leave lanes with four sums.
     - minor
     - Accumulation adder latency at most four cycles (it is three).
     - Schedule generator's conflict proof at 4 lanes.
   * - R14
     - The output of band b leaves during band b+1, so a stalled output
       stream could stop the schedule in mid-band.
     - minor
     - The schedule stops only at a band boundary, and a band starts only
       with room for its words in the output FIFO.
     - ``stalls``, random ``m_axis_tready`` stalls compared bit-exact.
   * - S1
     - With one hold flag per band, the far rows' diagonal grows by
       ``1/lambda`` a frame while the far pair is silent and reaches
       ``lambda * C`` after about 6,900 frames at 0.998. The flag never
       clears, so the near rows are scaled by 1 too, their P shrinks as 1/n
       and the predictor stops tracking.
     - serious
     - One hold flag per row. ``P_ij`` is scaled by ``1/lambda`` only if
       neither row i nor row j is on hold, which only adds a positive
       semidefinite block.
     - ``farpair``, near rows tracking and outputs bit-exact. The model's own
       checks.
   * - S2
     - With ``lambda = 1``, ``floor = 2^-60`` and one sample of 0.5 on
       channel 0 followed by zeros, ``a = 2^-60 + 0.25`` rounds to 0.25,
       ``r = 4``, ``k = 2`` and the diagonal becomes ``1 - 2 * 0.5 = 0``. The
       tap freezes until a band reset while the planned assertions pass.
     - serious
     - Diagonal kept at or above D = 2^-20 when written. ``Re(x^H u)``
       clamped at 0, so ``a >= lamL``.
     - ``singular``, bit-exact against the model, which stops on a diagonal
       element below D.
   * - S3
     - A fabric reset alone leaves the core with a stale or corrupted
       configuration. Registers that reset while the core samples them can
       mix old and new bits (0x3F7F7CEE and 0x3F800000 give 0x3FFF7CEE,
       1.996), and a second write during the handshake does the same. RTL
       simulation has no skew between bits, so it passes.
     - serious
     - Configuration sent from a transfer register without reset, frozen from
       request to acknowledge. Sent again after either reset and after any
       write made during a transfer.
     - ``resets`` and ``regs``, configuration after each reset and after
       writes during a transfer. The crossing structure is judged by the
       clock-domain crossing check at sign-off.
   * - S4
     - Lowering the forgetting factor takes P past C. With the flag decided
       at ``lambda = 0.99``, an element of 0.98 C is below ``lambda * C``.
       Then 0.5 is written and the next update writes 1.96 C.
     - serious
     - The diagonal is compared with H = C/2, the smallest legal
       ``lambda * C``.
     - ``lambdastep``, bit-exact against the model, which stops on
       ``|P_ij| > C``. The model's test of a lambda step near the threshold.
   * - P1
     - Found at the first placement, on the plan's floorplan of four macro
       rows. Between the two logic bands only two vertical channels beside the
       back-to-back middle rows are open, 150 um wide at the two-lane outline
       computed before the RTL freeze.
       Global routing ran 88,000 tracks over capacity on 36,700 gcell edges,
       most of it in those channels and over the middle rows.
     - serious
     - Two stacks of six macros on the west and east edges, paired back to
       back so that each pin edge faces a horizontal channel that opens into
       the centre column. No wire has to cross between logic areas.
     - Placement and global route records in ``runs/`` (23,000 tracks over
       capacity on 1,400 edges with the stacks, run stacks-2 before the
       freeze), and ``scripts/check_floorplan.py`` in CI.
   * - P2
     - Found by the first whole sign-off run. Memories that stand back to
       back were 1.44 um apart, and their n-wells, which reach their edges,
       then have less than the 1.8 um of p-well that rule NW.b1 wants
       between n-wells on different nets (3,104 markers).
     - serious
     - At least two rows (7.56 um) between memories back to back.
     - ``scripts/check_floorplan.py`` in CI (back-to-back gaps), and the
       DRC of the sign-off run on the second layout (*Second sign-off*).
   * - V1
     - Found in the review of release 1.0. The views copied
       ``constraints/func.sdc`` and ``shift.sdc``, which source the sign-off
       command's support script by an absolute path of the build machine, so chip
       integration could not read them.
     - serious
     - Each corner's views session writes a standalone SDC for each mode
       after the clock tree, with the port delays resolved
       (``dereverb_func_<corner>.sdc``, ``dereverb_shift_<corner>.sdc``),
       for 1.0 and 1.1 alike.
     - ``make check-views`` reads them without that script, and
       ``tests/unit/checks/views_cases.sh`` shows it failing on a view SDC
       that sources a missing file, among seven such cases.
   * - V2
     - Found in the review of release 1.0. The surviving ``fetch_par``
       mutant was called equivalent with no proof.
     - minor
     - None in the design. The mutant is described exactly, and a proof
       with auxiliary invariants shows the mutated register equal to the
       original in every cycle where a unit reads it; the list of reads is
       taken from the RTL.
     - ``make prove-fetch-par`` (k-induction at depth 8, proved in 2 s; the
       complemented register fails it), also a line of ``make test``; the
       equivalence checker's runs (``tools/README.rst``); ``tb/README.rst``,
       section Limits.
   * - V3
     - Found in the review of release 1.0. 222 gcell edges stay over the
       adjusted capacity, all with free tracks.
     - minor
     - None. The 1.1 ECO was judged against them.
     - Record *HOLD interrupt ECO*: none within 100 um of the change and
       none on its nets.
   * - L1
     - Review of the release 1.2 plan. The floorplan sizes the core from the
       netlist's cell area over 0.66 plus the macros, and places pins from the
       die that follows.
       The gated netlist has another area, so a rerun gives another die: the
       frozen outline, pins and pin order fail, and a larger die also fails
       ``die_area_um2``, which has 74 um2 to spare.
     - serious
     - The 1.2 floorplan reads die, core, rows, pins and memory places from
       the 1.1 final DEF (``flow/frozen_geometry.py``, which fails where they
       differ from the plan that sized the outline); the area formula is not
       run, and the grid script is that of 1.0 and 1.1.
     - The ``frozen`` check of ``signoff/dereverb-lp.toml`` (pins, pin order
       and outline against the 1.1 final DEF) and the outline goals, in the
       runs of record *Power recovery*; ``make lp-check-check-floorplan``.
   * - L2
     - Review of the release 1.2 plan. CI built only the 1.2 synthesis, so a
       landing that breaks the gated tree, a gate's enable timing or the SCE
       wiring stays green until a sign-off run of hours.
     - serious
     - CI builds 1.2 through detailed routing, runs the sign-off command with
       ``--early`` on its placed DEF and with ``--only lock,design,bench``,
       and the scan, approved-cell and equivalence checks on its final
       netlist.
     - ``.ci/run``: 36 minutes on a clean clone at ``e1b9822``, against
       45 (record *Power recovery*, section CI).
   * - L3
     - Review of the release 1.2 plan. A release run allows nothing open,
       yet a listed power miss or a pre-approved ``tool:`` row for the
       equivalence checks could stand; such a row could hide a gate whose
       enable misses a load or reset term.
     - serious
     - No pre-approved row: a failure of ``equiv`` or ``rtl`` is a design
       fault until a small case shows a fault of the command. While any
       ``dereverb-lp`` row stands, 1.2 is not signed off and the README says
       so.
     - ``equiv`` and ``rtl`` of ``signoff/dereverb-lp.toml`` in the runs of
       record *Power recovery*; ``signoff/pending``.
   * - L4
     - Review of the release 1.2 plan. Synthesis times gating checks with
       ideal clocks, while a gate sees the clock a buffer level before its
       bank, so an enable that meets at synthesis can fail after the clock
       tree; gating the memory interface or port registers moves their
       planned clock timing.
     - serious
     - Synthesis estimates the tree behind each gate and times each enable
       against the earlier clock at the gate; the gated memory-interface and
       port registers are kept gated only where the sign-off reports show
       that their plan still holds.
     - Clock gating setup and hold in the ``slack`` check at every corner,
       port skew in the ``clocks`` check, and the gating checks of
       ``make lp-clock-report``, in record *Power recovery* (before-and-after
       timing table).
   * - L5
     - Review of the release 1.2 plan. A recorded and a release sign-off of
       three configurations, with the kit's extra DRC rules on 1.2, take about
       seven hours, and a fourth set of own checks beside a sign-off run risks
       the machine's memory.
     - serious
     - 1.2 is recorded alone (``signoff run signoff/dereverb-lp.toml
       --record``), keeping the rows of 1.0 and 1.1; the extra rules run once
       outside the release run; the own checks queue behind the three
       parallel slots of ``make signoff``; one release run, started early in
       a session, with its duration recorded.
     - Record *Release 1.2 sign-off*: the release run of the three
       configurations took 184 minutes and passed, its memory in use peaking
       at 46.8 of 47 GB with the extra rules running beside it at the
       lowest priority; the extra rules took 7,165 s and gave no marker.
       Record *Power recovery*: the extra rules, started beside the recorded
       run, took the machine to 45 of 47 GB and were stopped, which bears
       the finding out.

Release 1.3
===========

F1 and F2 come from the review of release 1.2, and S1 to S5 from the review
of the release 1.3 plan, which puts spare cells into the base layers of the
1.2 implementation.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``constraints/synth_gating.sdc`` repeats the clocks, uncertainties,
       derates, drivers, loads and port budgets of ``constraints/func.sdc``,
       so a later change of a budget in ``func.sdc`` would not reach the
       gated synthesis.
     - medium
     - The released constraints stay as they are. ``make test`` compares the
       two files constraint by constraint and allows only the differences
       that the head of ``synth_gating.sdc`` names.
     - ``make test``, test ``synth_gating_sdc``: the released pair matches
       on 149 constraints with 12 allowed differences; copies with the core
       clock's setup uncertainty or an east-edge output delay changed, a
       port delay overridden, the test-port delay widened to another port,
       an unknown command or a missing file all fail.
   * - F2
     - The README had grown to about 400 lines with the narrative of every
       release, against the short README that the requirements ask for.
     - low
     - The README keeps the design, one picture, the targets table, building
       and testing, a table of releases and what is open; the narratives
       moved to the release notes.
     - README (about 250 lines, most of them the targets table and the make
       targets).
   * - S1
     - Spare flip-flops made before global placement reach the scan
       stitcher: a tied clock counts as a clock domain of its own and stops
       the place stage, and a clocked spare joins a chain with its test
       enable tied low, so the rest of that chain reads a constant in shift.
     - serious
     - Island sites are held by placement blockages through global
       placement; the spare cells are made in them after global placement,
       stitching and the scan-enable tree, before the clock tree.
     - ``make spare-check-check-floorplan`` (no spare flip-flop on a chain,
       16 chains traced) and ``make spare-check-check-scan`` (shift through
       all 16 chains on the 1.3 netlist), in record *Spare cells*.
   * - S2
     - A spare flip-flop with a tied clock is an unclocked register for
       ``check_setup``, and one on the ungated core clock takes about
       5.5 uW, so 70 islands of two would use the power margin of 1.2.
     - serious
     - The island's flip-flops sit behind a spare clock gate with its enable
       tied low, so they never switch. The gate itself is hung on the
       nearest leaf of its clock after the tree is built, since as a sink of
       the tree builder each gate drew a leaf buffer (about 1.5 mW in all).
     - ``constrained`` and ``power`` of ``signoff/dereverb-spare.toml``; the
       spares' power share in record *Spare cells*.
   * - S3
     - A check that ``synth_gating.sdc`` sets the same clocks and port delays
       as ``func.sdc`` fails on the released pair, which differ on purpose,
       and would make every landing fail in CI.
     - medium
     - The check allows exactly the differences named at the head of
       ``synth_gating.sdc`` and is seen to fail on copies with one shared
       budget changed.
     - ``make test`` (F1).
   * - S4
     - A 200 um reach cannot be met with the west middle channel kept clear,
       and a plain grid drops islands into the six-row pin strips, where the
       capture registers are placed firm at their pins and would be
       legalized away from the binding read path.
     - medium
     - Islands laid out by region: a staggered grid over the centre column,
       a row on each channel's centre line outside the pin strips and halos,
       and islands beside the register slave and the sequencer.
     - Floorplan check with the islands (count, contents, places, pin strips
       and halos, reach), seen to fail with one island taken out
       (``make spare-island-off``); slack of the read paths in the sign-off
       run.
   * - S5
     - The plan aimed CI at 45 minutes where the requirements aim at 30, and
       a fourth layout in CI would add about a third.
     - low
     - CI builds 1.0, the 1.1 ECO and the newest layout (1.4), which
       supersedes 1.2 and 1.3 there; ``make signoff`` still builds and checks
       every release.
     - Record *Spare cells*, section CI: 2,372 s (40 minutes) on a clean
       clone, beside other runs, against the aim of 30.
