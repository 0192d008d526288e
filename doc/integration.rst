==================
Integration notes
==================

``dereverb`` is delivered as one hard block for IHP SG13G2, built only from
the approved cell list and twelve ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros.
It uses Metal1 to Metal5 and TopMetal1 and leaves TopMetal2 to the chip. The
outline is estimated at 2,950 x 2,100 um and is fixed from the first synthesis
at RTL freeze. The *Dereverberator interface* specifies the ports and
registers, and the *Dereverberator specification* the design behind them.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - 128 MHz
     - streams, processing and memories
   * - ``fabric_clk``
     - 48 MHz
     - AHB-Lite registers and ``irq_frame``

The two clocks are asynchronous, and the block assumes no phase or frequency
relation between them. ``core_clk`` need not be locked to the audio. The frame
budget assumes 128 MHz, which is 64,000 cycles in the 500 us between frames.
The derived reset lengths and crossing latencies assume the two frequencies
above. Both clocks are taken to be driven by ``sg13g2_buf_4``. The block's
clock insertion delay is given in its Liberty model, and the skew at its port
registers is part of its sign-off.

Both clocks must run whenever a reset is asserted or released.


Port timing and sides
=====================

Every port is registered at the first or last flip-flop inside the block. The
delays below are the chip's share of each cycle, applied as input delay to the
inputs and as output delay to the outputs of an interface, with a minimum of
0.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 18 32

   * - Ports
     - Edge
     - Delay each way
     - Driver, load
     - Placement
   * - ``s_axis_*``
     - west
     - 3.1 ns
     - ``buf_2``, 20 fF
     - at the height of band B, the southern logic band
   * - ``m_axis_*``
     - east
     - 3.5 ns
     - ``buf_2``, 20 fF
     -
   * - ``ahb_*``, ``irq_frame``
     - north
     - 11 ns
     - ``buf_2``, 50 fF
     - at a channel mouth
   * - ``fabric_clk``, ``fabric_rst_n``
     - north
     -
     - ``buf_4`` on the clock
     - at a channel mouth
   * - ``core_clk``, ``core_rst_n``
     - south
     -
     - ``buf_4`` on the clock
     - at a channel mouth
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 10 ns in shift
     - ``buf_2``, 20 fF
     - at a channel mouth

Each pin's layer and position are given in the LEF.


Reset sequencing
================

At power-up both clocks are started, and both resets are asserted for at least
8 ``fabric_clk`` periods (166.7 ns). ``fabric_rst_n`` must be asserted and
released on a rising edge of ``fabric_clk``, normally from a flip-flop on that
clock, because the AHB-Lite registers take it without a synchronizer.
``core_rst_n`` is synchronized inside the block and can change at any time.
The two can be released in either order, and the block sends its configuration
to the core after each release.

Each reset can also be used alone. ``core_rst_n`` restarts the processing with
fresh state and keeps the register settings, which the block sends again.
``fabric_rst_n`` returns the registers to their reset values, which stops the
input at the next frame boundary and keeps the processing state. The full
effect of each is given in the *Dereverberator interface*, section Resets.

``core_rst_n`` and ``fabric_rst_n`` must be held high during scan shift,
because ``test_mode`` passes them straight to the flip-flops.


Configuration sequence
======================

After both resets, software brings the block up in this order:

1. Read ``ID`` and check 0xDE7B in bits 31:16. Bits 3:0 give the lane count.
2. Write ``LAMBDA`` and ``FLOOR`` if the reset values (0.998 and 2^-20) do not
   suit. Read ``STATUS``, and if ``REJECTED`` is set, write a legal value and
   clear the bit.
3. Write ``IRQ_ENABLE``.
4. Write ``CTRL.ENABLE`` = 1 last, so that the first frame uses the values
   written before it.
5. Wait until ``STATUS.CFG_PENDING`` reads 0. Until the enable has reached the
   core, ``s_axis_tready`` stays low, so the filter bank must be able to wait.

``LAMBDA`` and ``FLOOR`` can be changed at any time. A new value is used from
the first frame that starts after ``CFG_PENDING`` reads 0. Settings written
together normally arrive well inside one frame period, but a frame start can
fall between two transfers, so one frame may use a new ``LAMBDA`` with the old
``FLOOR``. Both values are legal, so the state stays bounded, and the next
frame uses both.

To restart the adaptation of some bands, software writes their bits to
``BAND_RESET``. A bit reads 0 again once the frame that applied its reset is
done.

After ``fabric_rst_n`` alone, software repeats steps 2 to 5. After
``core_rst_n`` alone, no write is needed, and the input restarts once
``CFG_PENDING`` reads 0. The source should then start with beat 0 of a frame,
because the block drops a partly received frame.


Interrupt
=========

``irq_frame`` is an active high level on ``fabric_clk``, driven from a
flip-flop. ``IRQ_STATUS.FRAME_DONE`` is set every frame, 2,000 times a second.
``IRQ_STATUS.ERROR`` is set by a framing error, an overrun or a rejected
write.

A handler reads ``IRQ_STATUS`` and writes the value back to clear exactly the
bits it has seen. An event that arrives in the clearing cycle wins, so none is
lost. On ``ERROR`` it reads ``STATUS`` and clears the sticky bits the same way.
``STATUS.FRAME_COUNT`` shows missed frames. It wraps every 32.8 s at the
frame rate. Software that does not need an interrupt every frame can leave
``FRAME_DONE`` masked and poll ``FRAME_COUNT``.


Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Each
chain lies in one clock domain, so no lockup latch is used. The split of the
chains between the domains and their lengths come from scan insertion in
synthesis and are recorded in ``runs/``. The SRAM macros are not in the
chains.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Signal
     - Functional mode
     - Scan shift
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``core_clk``, ``fabric_clk``
     - 128 MHz, 48 MHz
     - both 20 MHz (50 ns) from the tester
   * - ``core_rst_n``, ``fabric_rst_n``
     - see `Reset sequencing`_
     - held high
   * - ``scan_out``
     - no function
     - chain outputs

In shift the clock gates are held open through their test enable, and the
reset synchronizers pass the port resets straight through. Only the functional
and shift modes are timed.


Power
=====

The supply pins are ``VDD`` and ``VSS``, on vertical TopMetal1 straps across
the block. The chip connects them with horizontal TopMetal2. Inside the block
the grid uses Metal5 straps, which also cross the macros and reach their
Metal4 supply pins, and Metal1 rails. The macros' array supply is joined to
``VDD`` inside the block. Strap width and pitch are set by the grid script and
are recorded with the IR-drop result in ``runs/``.

The block is signed off at 3% static IR drop per rail, measured from its
TopMetal1 pins, and within the LEF's DC current limits. The chip's own drop
down to those pins adds to it and must be budgeted at chip level.


Hand-off views
==============

The flow writes the views from the final routed database, and ``make views``
gathers them in ``build/flow/views``. ``make signoff`` builds them from a clean
checkout before it runs every sign-off check. Until the block is signed off,
the views come from the best routed database, and the table of runs in
``runs/`` gives its status.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File under ``build/flow/views``
     - Content
   * - GDS
     - ``dereverb.gds``
     - layout with the cell and macro layouts merged
   * - LEF
     - ``dereverb.lef``
     - abstract with every signal pin, the TopMetal1 supply straps as VDD
       and VSS pins, and each occupied layer as an obstruction
   * - Liberty
     - ``dereverb_slow_1p08V_125C.lib``, ``dereverb_typ_1p20V_25C.lib``,
       ``dereverb_fast_1p32V_m40C.lib``
     - timing model of the functional mode, one corner a file
   * - netlist
     - ``dereverb.v``; ``finish/dereverb_power.v`` with supply pins
     - final Verilog netlist with scan chains stitched
   * - SPEF
     - ``dereverb.spef``
     - parasitics from the flow's extraction
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - constraints of the functional and shift modes
   * - cell report
     - ``finish/reports/approved.txt``
     - every cell of the final layout against the approved list

Each Liberty model is written in a session that has loaded that corner
alone, because with several corners loaded a fast model takes the slow
clock-to-output delays and hides hold misses at the top. The models are
timed against the functional SDC without its driving cells, which the
integrator's own drivers replace, and with the clock tree as built, so that
the clock pins carry its insertion delay. They read the flow's nominal
extraction at every corner, and the memories' views of the same corner. The
models leave out path exceptions that name ``-through`` or ``-to`` points, so
they are tighter than the block on those paths.
