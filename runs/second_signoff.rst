===============
Second sign-off
===============

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit
``b2d1b41``, with its own build folder and an empty ``HOME``. It rebuilt the
layout of run stacks-4 ECO (*Second layout*) to GDS and the views, ran the
sign-off command whole with ``-j 8``, and then the project's own checks. The
command's verdict::

    SIGNOFF PASS dereverb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``. The command's part took 34 minutes, with
DRC done 28 minutes in. The own checks took about 50 minutes more, nearly all
in the strict antenna check, and ``make`` ended with status 0.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Verdict
     - Figures and items
   * - lock, design, size, structure, goals
     - pass
     - ``ahb_htrans[0]`` unread, listed under ``[[allow]]``
   * - bench, coverage, mutants
     - pass
     - 12 runs, frame 8,521 cycles and band 237 cycles; 97.6% of lines and
       97.6% of branches; mutants 30 of 30 and 19 of 20
   * - gatesim
     - pass
     - 24 of 24 runs on the synthesized and the final netlist, each from
       three random starts and from all ones
   * - equiv, rtl
     - pass
     - rtl: 962 of 50,423 compare points rest on 20,000 random cycles
   * - crossings
     - pass
     - no unlisted crossing; the busy level through its synchroniser, the
       two handshakes, three resets and two qualified transfer registers
   * - placement, macros, grid, routing, antenna
     - pass
     - 0 of 143,191 signal nets open, 0 router rule violations
   * - corners, parasitics, sdc, constrained, exceptions, clocks
     - pass
     - 17 exceptions covering 453 endpoints
   * - slack
     - pass
     - below
   * - electrical
     - pass
     - worst slew 2.477 ns of 2.507 ns (a scan enable pin); worst load
       260.2 fF of 300 fF (``u_pbank_2.rdata[8]``)
   * - power, ir
     - pass
     - 40.68 mW on the workload run at the typical corner; static drop 0.096%
       on VDD (1.15 mV) and 0.058% on VSS
   * - drc
     - pass
     - 590 rules of the kit's main decks, no marker; the extra rules and the
       density rules were not run
   * - lvs
     - pass
     - 238,932 instances, 143,209 nets and 197 ports compared; no open,
       short or port fault; the memories as black boxes

Worst slack by mode and corner, from the command's own extraction (ns)::

    func  slow_1p08V_125C  setup  0.2541  hold 0.3800
    func  typ_1p20V_25C    setup  1.901   hold 0.1888
    func  fast_1p32V_m40C  setup  2.656   hold 0.0758
    shift slow_1p08V_125C  setup 32.419   hold 0.3801
    shift typ_1p20V_25C    setup 35.091   hold 0.1887
    shift fast_1p32V_m40C  setup 36.600   hold 0.0758

The worst setup path runs from the sequencer's pipeline register
``pipe[1][4][25]`` to the vector register ``b_q[115]``, and the worst hold
path from ``u_xbar.bank_wdata[236]`` into the memory's data input at the fast
corner.

The project's own checks after the command:

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Check
     - Verdict
     - Figures
   * - ``check-floorplan``
     - pass
     - 15 of 15: utilization 0.659 of the area beside the macros, 1.40 to 1,
       0.682 placed, gaps between memories of at least 7.56 um, 195 pins on
       their edges, 16 chains of 301 to 1,024 flip-flops
   * - ``check-layout``
     - pass
     - 0 router and antenna violations, 0 unrouted nets, flow setup
       +0.31 ns and hold +0.12 ns
   * - ``check-cells``
     - pass
     - 0 exceptions on the synthesized netlist and the placed, clock-tree and
       final layouts
   * - ``check-scan``
     - pass
     - 16 chains shift, 15,648 flip-flops
   * - ``check-xprop``
     - pass
     - control outputs known after every reset, RTL and final netlist
   * - ``check-grid``
     - pass
     - 18 of 18; worst Metal1 0.100 of 1.0 mA/um, worst via 0.018 of
       1.4 mA/cut (TopVia1)
   * - ``check-antenna``
     - pass
     - 31 rules, 0 markers on the final GDS
   * - ``equivalence``
     - pass
     - final netlist equal to the synthesized netlist (3 s) and the RTL
       (22 s)

The DRC of the main decks does not read inside the memories, and LVS takes
them as black boxes, as the command notes. The memory timing comes from the
kit's Liberty views at each corner.
