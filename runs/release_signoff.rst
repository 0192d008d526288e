================
Release sign-off
================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone at the release
commit ``abc87f9``, beside a copy of the locked limits so that the lock check
ran, with its own build folder and an empty ``HOME``. It rebuilt synthesis,
the layout (the DEF is the same by content as that of run closure-5 in the
record *Closure*), the GDS and the views, ran the sign-off command whole with
``-j 8`` and the release bars, and then the project's own checks. The
command's verdict::

    SIGNOFF PASS dereverb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, and the record check compared the run's
21 figures with ``runs/signoff.csv`` from the ``--record`` run of record
*Closure*: all 21 within their bounds, every one equal. The extra DRC rules
were left out by the command, as it does at a release of over 10,000 cells;
they were run once on the same layout (record *Closure*, 862 rules, no
marker). The command's last check, the register-level equivalence with the
RTL, ended 50 minutes in.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Verdict
     - Figures and items
   * - lock, design, size, structure, goals, record
     - pass
     - die 4,992,126 um2 of at most 4,992,200, aspect 1.414 in 1.35 to
       1.45; 21 of 21 figures as recorded
   * - bench, coverage, mutants
     - pass
     - 12 runs, frame 8,521 cycles and band 237 cycles; 97.6% of lines and
       97.6% of branches; mutants 30 of 30 and 19 of 20
   * - gatesim
     - pass
     - 24 of 24 runs on the synthesized and the final netlist
   * - equiv, rtl
     - pass
     - rtl: 964 of 50,423 compare points rest on 20,000 random cycles
   * - crossings
     - pass
     - none unlisted
   * - placement, macros, grid, routing, antenna
     - pass
     - 142,983 cells placed; 0 of 142,163 signal nets open, 0 router rule
       violations
   * - corners, parasitics, sdc, constrained, exceptions, clocks
     - pass
     - 17 exceptions covering 451 endpoints; 69,005 endpoints timed
   * - electrical
     - pass
     - worst slew 0.2527 of 0.5952 ns and worst load 23.02 of 64 fF, both
       on memory pins of ``u_pbank_8``; fanout 8 of 8
   * - power, ir
     - pass
     - 42.18 mW on the workload run at the typical corner, 11.53 mW of it
       in the clock network; static drop 0.079% on VDD (0.95 mV) and
       0.060% on VSS (0.72 mV)
   * - drc
     - pass
     - 590 rules of the kit's main decks, no marker
   * - lvs
     - pass
     - 237,585 instances, 142,181 nets and 197 ports compared; no open,
       short or port fault; the memories as black boxes

Worst slack by mode and corner, from the command's own extraction (ns)::

    func  slow_1p08V_125C  setup  0.501   hold 0.385
    func  typ_1p20V_25C    setup  2.152   hold 0.215
    func  fast_1p32V_m40C  setup  2.825   hold 0.104
    shift slow_1p08V_125C  setup 31.169   hold 0.385
    shift typ_1p20V_25C    setup 34.335   hold 0.215
    shift fast_1p32V_m40C  setup 36.096   hold 0.104

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Mode
     - Corner
     - Worst setup path, then worst hold path
   * - func
     - slow_1p08V_125C
     - ``u_gain.cyc[2]`` to ``u_gain.mul2_a[10]``;
       ``u_xbar.bank_wdata[577]`` to ``u_gbank_0`` ``A_DIN[1]``
   * - func
     - typ_1p20V_25C
     - ``m_axis_tready`` to ``u_output_framer.m_axis_tdata[7]``;
       ``u_xbar.bank_wdata[535]`` to ``u_pbank_8`` ``A_DIN[23]``
   * - func
     - fast_1p32V_m40C
     - ``m_axis_tready`` to ``u_output_framer.m_axis_tdata[4]``;
       ``u_xbar.bank_addr[76]`` to ``u_pbank_8`` ``A_ADDR[4]``
   * - shift
     - all three
     - recovery from ``core_rst_n`` at ``u_history.slot_words[3][3]``;
       hold as in func at the same corner

The project's own checks after it, in the same ``make``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - ``check-floorplan``
     - 15 of 15 passed
   * - ``check-layout``
     - 13 of 13 passed; router markers 0
   * - ``check-cells``
     - 0 exceptions on the synthesized, placed, clock-tree and final
       layouts
   * - ``check-scan``
     - 16 chains shift in simulation of the final netlist
   * - ``check-xprop``
     - RTL and final netlist pass
   * - ``check-grid``
     - 18 of 18 passed; Metal1 0.116 of 1.0 mA/um
   * - ``check-margin``
     - 0 pins over 80% of their slew limit and 0 over 80% of their load
       limit on the sign-off's slow-corner extraction
   * - ``check-antenna``
     - 31 rules of the strict copy of the kit's antenna deck, 0 markers
   * - ``equivalence``
     - final netlist against the synthesized one and against the RTL:
       equivalent
   * - ``check-views``
     - pass, with the same table as in the record *Views read back*: every
       interface within 5.3 ps of flat timing, 195 of 195 ports and 2
       supplies found in the LEF

``make`` ended with status 0 at 16:08 UTC, 114 minutes after it started.
After this run only documents changed.
