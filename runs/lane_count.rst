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
the same RTL, two lanes from the current one). At two lanes the outline is
2,603.5 x 1,859.8 um of core (4.84 mm2), against 2,950 x 2,100 um that the plan
estimated for three lanes.
