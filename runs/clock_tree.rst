==========
Clock tree
==========

The tree was built on the two-stack placement (stacks-2) by ``make cts``. The
twelve memory clock pins are taken off the tree while it is built and then hung,
each through its own buffer, on the tap whose arrival lands about 0.4 ns ahead
of the memory's read-data registers. The constraints are then read again
against the built tree, and setup and hold are repaired at the slow and fast
corners in both modes.

.. list-table:: Tree (slow corner)
   :header-rows: 1

   * - Clock
     - Registers
     - Arrival (ns)
     - Spread (ns)
   * - core_clk
     - 15,346
     - 2.10 to 2.42
     - 0.32
   * - fabric_clk
     - 301
     - 0.53 to 0.54
     - 0.01

The memory clock offset after repair is 0.23 to 0.65 ns at the slow corner
(``u_pbank_3`` lowest) and -0.01 to 0.24 ns at the fast corner. Repair moves
the register arrivals, so the offset taken when the tree is built (0.32 to
0.46 ns) is not kept exactly.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Scene
     - Setup after tree
     - Hold after tree
     - Setup after repair
     - Hold after repair
   * - func, slow
     - +0.29
     - -0.60
     - +0.36
     - +0.03
   * - func, fast
     - +2.67
     - -0.38
     - +2.77
     - +0.01
   * - shift, slow
     - +30.99
     - -1.18
     - +30.99
     - +0.03
   * - shift, fast
     - +35.58
     - -0.80
     - +35.61
     - +0.01

Hold repair reached +0.01 ns of the 0.1 ns margin it was asked for. The
repair log says why::

    [WARNING RSZ-9483] The rows are packed in places, so cells made way for hold cells, which also took
    setup slack. 927 endpoints missed hold, 0 still do. The worst setup slack went from 0.407 to 0.364.

The rows are 81% full after the tree (140,181 instances), so hold buffers
displace logic. The margin is thin for the routed layout; the next run should
leave room in the pin strips, where most of the hold buffers into the memories
go.

Global routing on this database, with the flow's layer adjustments, still
reported 7,168 gcell edges over their adjusted capacity, and the route stage
stopped before detailed routing. With lighter adjustments on Metal2 and Metal3
(0.3 and 0.25 in place of 0.65 and 0.5) the same database gave::

    [INFO GRT-9010] 2079 gcell edges exceed the adjusted capacity by 3906 tracks; all have free tracks.

so every overflowed edge still has real tracks free.
