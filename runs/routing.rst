=======
Routing
=======

The clock-tree database of the two-stack placement went through global
routing, repair, detailed routing, the ECO stage and finishing (``make gds``).

The flow's first layer adjustments (0.65 on Metal2, 0.5 on Metal3) left
7,168 gcell edges over their adjusted capacity, and the route stage stopped
before detailed routing. The router's own summary showed that these edges were
over the capacity that the adjustments left, not over the tracks::

    [INFO GRT-9010] 2079 gcell edges exceed the adjusted capacity by 3906 tracks; all have free tracks.

With 0.3 on Metal2 and 0.25 on Metal3, 1,251 edges stayed over their adjusted
capacity, all with free tracks, and detailed routing closed in under two
minutes on 8 threads. The route stage now stops only on edges without free
tracks.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global route after repair
     - setup +0.11 ns, hold +0.21 ns (slow); hold +0.07 ns (fast)
   * - antenna repair on global routes
     - 407 violations found, 0 left after the diodes
   * - detailed route
     - 0 router violations, 0 antenna violations, 10.27 m of wire
   * - ECO stage
     - 616 hold buffers inserted, 1,101 nets routed again
   * - finished layout, extracted
     - setup +0.02 ns and hold +0.17 ns (func, slow); hold +0.13 ns (func,
       fast); shift mode +30.99 ns setup and +0.13 ns hold; TNS 0
   * - approved cells, final DEF
     - 0 exceptions (2,430 clock, 2,824 hold, 10 antenna, 96,815 filler
       cells included)
   * - equivalence, final netlist against the RTL
     - proved in 27 s

These slacks are the flow's own, with its extraction. The sign-off command's
figures, from its own extraction at every corner, are in *Sign-off*. The setup
margin of 0.02 ns at the slow corner is on the memory read paths and leaves
nothing for a difference between the two extractions.

.. image:: routed.png
   :width: 600
