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
   * - stacks-2 sign-off
     - *Sign-off*
     - sign-off
     - +0.497
     - 0
     - +0.217
     - n/a
     - 3,104 NW.b1 (decks unfinished)
     - 4.94 mm2 die
   * - stacks-3 incremental
     - *Second layout*
     - global route
     - -0.14
     - -0.14
     - +0.07
     - 101 edges short of tracks after the repair
     - not run
     - 82% with macros
   * - stacks-3 routed
     - *Second layout*
     - GDS
     - +0.26
     - 0
     - +0.11
     - 789 edges over adjusted capacity, all with free tracks
     - 0
     - 82% with macros
   * - stacks-4 routed
     - *Second layout*
     - GDS
     - +0.07
     - 0
     - +0.12
     - 893 edges over adjusted capacity, all with free tracks
     - 0
     - 82% with macros
   * - stacks-4 ECO
     - *Second layout*
     - GDS
     - +0.31
     - 0
     - +0.12
     - 893 edges over adjusted capacity, all with free tracks
     - 0
     - 82% with macros
   * - stacks-4 ECO sign-off
     - *Second sign-off*
     - sign-off
     - +0.254
     - 0
     - +0.076
     - n/a
     - 0 (kit's main decks)
     - 4.99 mm2 die
   * - closure-1 placed
     - *Closure*
     - placement
     - +0.465
     - 0
     - not run
     - 79 tracks on 68 edges
     - not run
     - 70% of the free area
   * - closure-1 routed
     - *Closure*
     - GDS
     - +0.50
     - 0
     - +0.11
     - 105 edges over adjusted capacity, all with free tracks
     - 0
     - 82% with macros
   * - closure-4 routed
     - *Closure*
     - GDS
     - +0.50
     - 0
     - +0.13
     - 83 edges over adjusted capacity, all with free tracks
     - 0
     - 82% with macros
   * - closure-5 placed
     - *Closure*
     - placement
     - +0.465
     - 0
     - not run
     - 34 tracks on 33 edges
     - not run
     - 70% of the free area
   * - closure-5 routed
     - *Closure*
     - GDS
     - +0.59
     - 0
     - +0.11
     - 222 edges over adjusted capacity, all with free tracks
     - 0
     - 82% with macros
   * - closure-5 sign-off
     - *Closure*
     - sign-off
     - +0.501
     - 0
     - +0.104
     - n/a
     - 0 (main 590 and extra 862 rules)
     - 4.99 mm2 die
   * - release 1.0
     - *Release sign-off*
     - sign-off
     - +0.501
     - 0
     - +0.104
     - n/a
     - 0 (main 590 rules)
     - 4.99 mm2 die
   * - hold-irq (1.1 ECO)
     - *HOLD interrupt ECO*
     - sign-off
     - +0.501
     - 0
     - +0.104
     - none near the ECO
     - 0 (main 590 rules)
     - 4.99 mm2 die, 29 cells added
   * - release 1.1
     - *Release 1.1 sign-off*
     - sign-off
     - +0.501
     - 0
     - +0.104
     - n/a
     - 0 (main 590 rules)
     - 4.99 mm2 die, 29 cells added
   * - lp-1 (1.2, gates at synthesis)
     - *Power recovery*
     - sign-off, power and slack only
     - +0.395
     - 0
     - +0.118
     - 139 edges over adjusted capacity
     - not run
     - 28.144 mW
   * - lp-2 (drive-2 sink clusters)
     - *Power recovery*
     - sign-off
     - -0.062
     - -0.062
     - +0.132
     - 117 edges over adjusted capacity
     - 0 (main 590 rules)
     - 27.238 mW
   * - lp-3 (ECO on sign-off's factors)
     - *Power recovery*
     - sign-off, recorded
     - +0.353
     - 0
     - +0.142
     - 117 edges over adjusted capacity, all with free tracks
     - 0 (main 590 rules)
     - 27.273 mW
   * - release 1.2
     - *Release 1.2 sign-off*
     - sign-off
     - +0.353
     - 0
     - +0.142
     - n/a
     - 0 (main 590 rules; extra 862 rules in their own run)
     - 27.273 mW

   * - spare-1 (1.3, spare gates as tree sinks)
     - *Spare cells*
     - sign-off, power and constraints only
     - n/a
     - n/a
     - n/a
     - 109 edges over adjusted capacity
     - not run
     - 29.005 mW
   * - spare-2 (density 0.78)
     - *Spare cells*
     - sign-off, power only
     - n/a
     - n/a
     - n/a
     - 161 edges over adjusted capacity
     - not run
     - 29.223 mW
   * - spare-3 (gates on leaves, density 0.78)
     - *Spare cells*
     - sign-off, power only
     - n/a
     - n/a
     - n/a
     - 161 edges over adjusted capacity
     - not run
     - 26.985 mW
   * - spare-4 (gates on leaves, density 0.70)
     - *Spare cells*
     - sign-off, recorded
     - +0.400
     - 0
     - +0.134
     - 154 edges over adjusted capacity, all with free tracks
     - 0 (main 590 rules)
     - 27.468 mW
   * - spare-5 (ECO hold margin 0.15 ns)
     - *Spare cells*
     - sign-off, recorded
     - +0.405
     - 0
     - +0.171
     - 154 edges over adjusted capacity, all with free tracks
     - 0 (main 590 rules)
     - 27.568 mW
   * - release 1.3
     - *Release 1.3 sign-off*
     - sign-off
     - +0.405
     - 0
     - +0.171
     - n/a
     - 0 (main 590 rules; extra 862 rules in their own run)
     - 27.568 mW
   * - repair-1 (1.4, transfer number passed through)
     - *Release 1.4 repairs*
     - GDS, flow only
     - +0.23
     - 0
     - +0.16
     - not kept
     - 0
     - not run
   * - repair-2 (1.4)
     - *Release 1.4 repairs*
     - sign-off, recorded
     - +0.395
     - 0
     - +0.168
     - 131 edges over adjusted capacity, all with free tracks
     - 0 (main 590 rules)
     - 28.370 mW, over the goal
   * - repair-3 (1.4, tree skew limit 0.3 ns)
     - *Release 1.4 repairs*
     - sign-off, recorded
     - +0.452
     - 0
     - +0.163
     - 136 edges over adjusted capacity, all with free tracks
     - 0 (main 590 rules)
     - 27.457 mW
   * - release 1.4
     - *Release 1.4 sign-off*
     - sign-off
     - +0.452
     - 0
     - +0.163
     - n/a
     - 0 (main 590 rules)
     - 27.457 mW

The runs up to stacks-2 sign-off were made on the RTL before the freeze, and
the stacks-2 layouts in the outline computed from it (core 2,603.5 x
1,859.8 um, 4.94 mm2 of die). From stacks-3 on, the layouts take the frozen
netlist of commit ``2ebbe85`` (122,422 cells at synthesis) and the frozen
outline, a die of 2,657.28 x 1,878.66 um (4.99 mm2).

Hold is not judged before the clock tree is built. WNS, TNS and hold of the
routed runs are the flow's own extraction, and DRC there is the router's
count. The sign-off rows take the sign-off command's extraction and decks.

The record *Views read back* compares the hand-off views of closure-5, read
as chip integration reads them, with flat timing of the layout, by interface
and corner.

The record *HOLD interrupt ECO* holds the release 1.1 change on the 1.0
layout and the recorded sign-off run of both configurations at commit
``e65592a``. Its overflow entry reads the 222 markers of the 1.0 global route
against the region of the change. The record *Release 1.1 sign-off* holds
the release run of both configurations at the release commit ``f45fd9c``.

The record *Power recovery* holds release 1.2: the 1.1 function with clock
gates, laid out anew in the frozen 1.1 outline, and its recorded sign-off run
of ``signoff/dereverb-lp.toml``. Its last column is ``power_mw`` on the
workload run, and its overflow is that of ``flow/congestion_map.py`` on the
final global route, as for closure-5. lp-2 and lp-3 share the same global
route; the ECO stage alone differs.

The record *Release 1.2 sign-off* holds the release run of all three
configurations at the release commit ``9d8cbe1`` and the run of the kit's
extra DRC rules on the 1.2 layout.

The record *Spare cells* holds release 1.3: the 1.2 netlist laid out anew
with 86 spare islands, the trials of how the spares are clocked, the third
attempt at the routing margin, and the recorded sign-off run of
``signoff/dereverb-spare.toml`` (spare-5, which replaced the rows of spare-4
in ``runs/signoff.csv``). Its overflow is that of the final global route, and
its last column ``power_mw`` on the workload run. The record *Release 1.3
sign-off* holds the release run of all four configurations at the release
commit ``8537fd5``. The record *Release 1.4 repairs* holds the repaired
function, its first layout (repair-2), whose recorded sign-off run of
``signoff/dereverb-fix.toml`` misses the power goal, and the layout signed
off (repair-3), with its clock tree built at a skew limit of 0.3 ns, whose
recorded run at commit ``fc36a3c`` replaced the rows of repair-2 in
``runs/signoff.csv``. The record *Release 1.4 sign-off* holds the release
run of all five configurations at the release commit ``f651c69``.
