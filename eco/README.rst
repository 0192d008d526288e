Release 1.1 patches
===================

Release 1.1 makes ``STATUS.HOLD`` an interrupt source. ``IRQ_STATUS`` bit 2
(``HOLD``, W1C) is set by every frame done whose status transfer carries
HOLD = 1, ``IRQ_ENABLE`` bit 2 enables it into ``irq_frame``, and the ID
version field reads 0x02. Everything else keeps the behaviour of release 1.0,
whose ``rtl/`` and ``tb/`` stay frozen. The change is held as two unified
diffs against the project root.

=============  ====================================================================
Patch          Content
=============  ====================================================================
``rtl.patch``  ``rtl/ahb_regs.sv``
``tb.patch``   ``tb/dereverb_tb_pkg.sv`` and ``tb/dereverb_tb.sv``, with the same
               twelve runs and plusargs in ``design.json``
=============  ====================================================================

The patched sources are made in a copy under ``build/`` and judged there::

    python3 scripts/patched_copy.py --out build/hold_irq/src eco/rtl.patch eco/tb.patch
    signoff run signoff/dereverb-eco.toml --only design,bench,coverage,mutants -j 8 --out build/signoff/hold_irq

Testbench checks
----------------

The bench predicts ``IRQ_STATUS.HOLD`` from ``STATUS.HOLD``, read with the
frame count that shows which frame done it belongs to. Every read of
``IRQ_STATUS`` in every run also checks that ``irq_frame`` in its data phase
equals the OR of the value read and the bench's copy of ``IRQ_ENABLE``, so the
line changes at the same ``fabric_clk`` edge as both registers. The
ID checks of every run expect version 0x02.

Of the cases, only ``farpair`` (frames 18 to 29) and ``lambdastep`` (frames
45 to 50) set ``STATUS.HOLD``. The other runs check that the bit stays clear.

==============  =================================================================================
Run             Release 1.1 checks
==============  =================================================================================
``farpair``     After every frame, ``IRQ_STATUS.HOLD`` reads 1 exactly when ``STATUS.HOLD``
                does, and is cleared by W1C before the next frame. The first frame with hold
                has only ``FRAME_DONE`` enabled, and the bit stays set through writes of 0 and a
                W1C of bits 0 and 1, with ``irq_frame`` low. Setting ``IRQ_ENABLE`` bit 2 then
                raises ``irq_frame`` in the cycle after the write's data phase, and a W1C of
                the bit lowers it in the same way. On a later frame with hold, 120 W1C writes
                of bit 2 in consecutive cycles span the frame done with only ``HOLD``
                enabled, and ``irq_frame`` must be high for exactly one cycle, since the set
                wins over the clear of the same cycle. A hold left set with its interrupt
                enabled is then cleared, with ``IRQ_ENABLE``, by a fabric reset alone, and the
                core keeps its hold flags for the next frame. At the end a core reset alone
                keeps ``IRQ_STATUS.HOLD`` and ``IRQ_ENABLE`` while ``STATUS.HOLD`` reads 0,
                a frame without hold leaves the bit set, and both resets together clear both
                registers.
``lambdastep``  With only ``HOLD`` enabled, a second process reads ``STATUS``, ``IRQ_STATUS``
                and ``STATUS`` back to back every eight cycles of the stream and checks bit 2
                and ``irq_frame`` at every frame done. The bit is cleared after each hold, so
                each of the six frames with hold must set it again and raise ``irq_frame``
                once. The run fails if no frame done shows ``STATUS.HOLD``, or if a frame done
                was not seen.
``singular``,   The same process, over frames that all read ``STATUS.HOLD`` 0, so bit 2 and
``bandreset``   ``irq_frame`` stay low.
``regs``        ``IRQ_ENABLE`` bit 2 reads back alone, in a pipelined write and read, and
                with every bit written (0x7). A W1C of every ``IRQ_STATUS`` bit while clear
                leaves 0. ``IRQ_ENABLE`` bit 2 alone keeps ``irq_frame`` low while
                ``IRQ_STATUS.ERROR`` is set. The paced frames run with bits 0 and 2 enabled.
``resets``      ``IRQ_ENABLE`` is 0x5 throughout, so every core reset must keep bit 2 and every
                fabric reset must clear it. ``IRQ_STATUS.HOLD`` must read 0 after each reset
                and frame.
``framing``     Bits 0 and 2 enabled, and ``IRQ_STATUS.HOLD`` must read 0 after each frame.
==============  =================================================================================

Applied to the release 1.0 RTL alone (``patched_copy.py`` with ``eco/tb.patch``
only), every run fails on the ID version, ``farpair`` and ``lambdastep`` on
``IRQ_STATUS.HOLD``, ``regs`` on ``IRQ_ENABLE`` bit 2, and both ``resets`` runs on
``IRQ_ENABLE`` bit 2 kept over a core reset.

Sign-off of the patched copy
----------------------------

``--only design,bench,coverage,mutants`` on ``build/hold_irq/src`` passes. The
twelve runs took 32 s together (38.5 s under a heavier machine load, where the
1.0 bench took 37.6 s), 97.65% of lines and 97.63% of branches are covered,
and the mutant draw catches 29 of 30 and 19 of 20. None of the six mutants
drawn in ``ahb_regs`` survives. The patched text of ``ahb_regs`` moves the
draw, so it differs from that of 1.0: the ``fetch_par`` survivor is the one of
1.0, and the clock gate survivor is drawn here for the first time.

==========================================  ====================================================
Survivor                                    Reason
==========================================  ====================================================
``clock_gate.sv:8``, ``scan_en`` stuck at   ``scan_en`` is tied to 0 in functional mode, so the
0 at pin SCE of ``u_band_clock_gate``       pin never rises in a bench run.
``band_sequencer.sv:368``, ``fetch_go``     Changes ``fetch_par`` after a fetch has ended and
stuck at 1 in the logic of ``fetch_par``    at frame end, never in a cycle where it is read:
                                            proved by ``make prove-fetch-par`` (see
                                            ``tb/README.rst``, section Limits).
==========================================  ====================================================

Because the draw rarely lands on the new bit, eleven faults were also put into
the HOLD logic of a throwaway copy by hand, and every one failed at least one
run.

=================================================  ==================================================
Fault                                              First run that fails
=================================================  ==================================================
set by any status transfer with HOLD               ``farpair`` (spurious rise), ``lambdastep``
set by every frame done                            all eight runs with HOLD checks
set only when ``STATUS.HOLD`` was 0                ``farpair`` (collision), ``lambdastep``
W1C wins over a set in the same cycle              ``farpair`` (collision)
W1C of bit 2 taken from ``hwdata[1]``              ``farpair``, ``lambdastep``
``IRQ_STATUS`` bit 2 without reset                 ``farpair`` (both fabric resets)
``IRQ_ENABLE`` bit 2 without reset                 ``farpair``, both ``resets`` runs
``IRQ_ENABLE`` bit 2 written from ``hwdata[0]``    every run (first-cycle write after reset)
bit 2 read from the register, not its next value   ``farpair`` (W1C edge)
``irq_frame`` without bit 2                        ``farpair``, ``lambdastep``
``irq_frame`` one cycle late for every bit         ``farpair`` (enable edge)
=================================================  ==================================================
