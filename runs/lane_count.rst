==========
Lane count
==========

The first synthesis at full size was run at each legal lane count with the
approved cell list, on the slow library, with register names kept
(``make lanes``). Cells are counted with and without the buffers that
synthesis inserts, and the area with scan flip-flops counts every flip-flop at
the area of its scan twin.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Without buffers
     - Flip-flops
     - Area (mm2)
     - With scan (mm2)
     - Band / frame (cycles)
   * - 2
     - 122,663
     - 113,018
     - 15,647
     - 1.77
     - 1.99
     - 237 / 8,521
   * - 3
     - 156,984
     - 147,448
     - 17,868
     - 2.18
     - 2.44
     - 162 / about 5,800
   * - 4
     - 189,482
     - 176,552
     - 20,089
     - 2.58
     - 2.87
     - 129 / not run

The lanes dominate: one ``mac_lane`` is about 23,400 cells, of which the
multipliers take 2,900 each. Two lanes come nearest the planned 105,000 cells
and meet the scaled budgets (315 cycles a band and 10,000 a frame), so
``LANES`` is 2. The band figures are the schedule generator's; the frame
figures are the testbench's workload run (three lanes from an earlier build of
the same RTL, two lanes from the current one).

This study ran on the RTL before the freeze. The outline computed before the
freeze from a two-lane synthesis of that RTL (2.01 mm2 with scan flip-flops)
was a core of 2,603.5 x 1,859.8 um (4.84 mm2), against the plan's estimate of
2,950 x 2,100 um for three lanes, and the first layout (run stacks-2) was built
in it. The RTL frozen at commit ``2ebbe85`` adds the busy register before the
status synchronizer. The flow's synthesis of it (``make synth``) gives 122,422
cells, 114,596 without buffers and 15,648 flip-flops, and 1.99 mm2 with scan
flip-flops, where this study gave 122,663 cells and 15,647 flip-flops. The
frozen outline is a core of 2,596.80 x 1,855.98 um (4.82 mm2) in a die of
2,657.28 x 1,878.66 um. The *Second sign-off* records the same cell count.
