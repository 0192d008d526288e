====
Runs
====

Every run that decided something has a record beside this table. Slack is the
worst setup slack at the slow corner (1.08 V, 125 C) with 5% derates and the
clock uncertainty, from ideal clocks at placement. Overflow is the global
router's estimate at placement, in tracks over capacity and gcell edges short
of tracks. Area is the placed standard-cell utilization beside the macros.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 8 8 8 18 8 12

   * - Run
     - Record
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - lanes-2, 3, 4
     - *Lane count*
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 123k, 157k, 189k cells
   * - rows-3
     - *Floorplan*
     - placement
     - -4.157
     - -1,852
     - not run
     - not recorded
     - not run
     - 80% with macros
   * - rows-2
     - *Floorplan*
     - placement
     - +0.465
     - 0
     - not run
     - 88,494 tracks, 36,685 edges
     - not run
     - 82% with macros
   * - stacks-2
     - *Floorplan*
     - placement
     - +0.465
     - 0
     - not run
     - 22,943 tracks, 1,379 edges
     - not run
     - 68.1%
   * - stacks-2 tree
     - *Clock tree*
     - clock tree
     - +0.36
     - 0
     - +0.01
     - 7,168 edges over adjusted capacity
     - not run
     - 81% with macros
   * - stacks-2 routed
     - *Routing*
     - GDS
     - +0.02
     - 0
     - +0.13
     - 1,251 edges over adjusted capacity, all with free tracks
     - 0
     - 82% with macros

Hold is not judged before the clock tree is built. WNS, TNS and hold of the
routed run are the flow's own extraction; DRC there is the router's count.
