========
Sign-off
========

The first whole run of the sign-off command on the routed layout of run
stacks-2 (*Routing*), at the commit that added the grid current check, with
``-j 8``. It took about an hour for the checks below, and the DRC decks were
still running when this record was written. That layout is the first one, built
before the RTL freeze in a die of 4.94 mm2. The frozen outline is a die of
2,657.28 x 1,878.66 um (4.99 mm2), and its sign-off is recorded in *Second
sign-off*.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Check
     - Verdict
     - Figures and items
   * - lock, design, size
     - pass
     -
   * - bench, coverage, mutants
     - pass
     - 12 runs; 97.6% of lines and branches; mutants 29 of 30 and 19 of 20
   * - gatesim
     - pass
     - 24 of 24 runs on the synthesized and the final netlist
   * - equiv, rtl
     - pass
     - rtl: 964 of 50,420 compare points rest on 20,000 random cycles
   * - structure
     - fail
     - ``ahb_htrans[0]`` unread; now listed under ``[[allow]]`` with its reason
   * - crossings
     - fail
     - no entries yet; with the entries now in the configuration, one
       crossing is left (below)
   * - placement, macros, grid, antenna, routing, lvs
     - pass
     - no router marker; LVS with the memories as black boxes
   * - power, ir
     - pass
     - 0.11% static drop on VDD (1.28 mV worst) with the supplies ideal at
       every TopMetal1 pin shape
   * - corners, parasitics, sdc, constrained, exceptions, clocks
     - pass
     -
   * - slack
     - pass
     - worst setup +0.50 ns (func, slow), hold +0.22 ns (func, fast)
   * - electrical
     - fail
     - two pins over the slew limit, and 115 ports without a buffer
   * - drc
     - not finished
     - of the decks done, front-end, back-end and four of the extra ones are
       clean; the wells deck gives 3,104 NW.b1 markers

Worst slack by mode and corner, from the command's own extraction::

    func  slow_1p08V_125C  setup 0.4972  hold 0.5619
    func  typ_1p20V_25C    setup 3.1750  hold 0.3218
    func  fast_1p32V_m40C  setup 4.7015  hold 0.2166
    shift slow_1p08V_125C  setup 30.776  hold 0.8253
    shift fast_1p32V_m40C  setup 35.973  hold 0.2838

The misses:

* Crossings. STATUS.BUSY crosses as the OR of the sequencer's
  ``frame_active`` and ``frame_done`` into ``u_busy_sync``, so a glitch of
  the OR can be sampled. The fix is a register on ``core_clk`` before the
  synchronizer. It was made and simulated (bench passes), but the rebuilt
  layout's global route then left 3.2% of the die over what detailed routing
  can fill (tightest at the west edge beside the stack, 142%), so the change
  was taken back for this hand-off and the item stays open.
* Electrical, slew. ``load_slew83654/A`` (2.557 ns) and
  ``u_core.u_pbank_4.rdata[61]/SCD`` (2.544 ns) exceed the slow library's
  2.507 ns in both modes, on a scan input net beside the east stack.
* Electrical, port buffers. 115 ports reach logic directly. The flow inserts
  no buffer at the ports yet.
* DRC, NW.b1. Every marker lies at the back-to-back memory pairs (around
  y = 620 and 1,245 um in both stacks), which the floorplan places 1.44 um
  apart, where the rule wants 1.80 um of p-well between n-wells of different
  nets. The floorplan must keep those pairs at least a row height apart.

The own checks on the same layout: approved cells 0 exceptions on every
netlist and layout; scan shift through 16 chains; four-state reset check on
the RTL and the final netlist; grid currents within the LEF's DC limits (worst
Metal1 0.16 mA/um of 1.0, Via1 to Via4 0.010 mA a cut of 0.4); floorplan and
scan targets; equivalence of the final netlist with the RTL.
