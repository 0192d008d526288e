===============
Views read back
===============

``make check-views`` reads the hand-off views as chip integration does. For
each corner it puts the block's Liberty model of the functional mode and of
scan shift into a small chip top, constrains the ports with the budgets,
drivers and loads of the locked limits, and compares setup and hold slack at
each interface, and the clock insertion delay, with flat timing of the final
layout on the corner's own extraction. It then reads the LEF into a small
floorplan and looks for every port and supply pin. The limit is 50 ps at any
interface.

The figures below are from the own checks of the sign-off run of record
*Closure* (commit ``96bb5df``, layout closure-5), which ended::

    VIEWS CHECK PASS

Interface slack in ns, the model against flat timing. Both sides go without
clock reconvergence pessimism removal, which a model cannot carry on the clock
path that a port register shares with the reference register of the budgets;
``flat crpr`` is flat timing with it, and its margin over the model is the
model's pessimism, at most 104 ps (scan setup, slow corner). ``core_rst_n``
is timed on both sides by its recovery check at the reset synchronizer, and
has no hold path::

    interface     mode   corner            check       model      flat  difference  state     flat crpr
    s_axis        func   slow_1p08V_125C   setup      0.8106    0.8117     -0.0011  ok           0.8117
    s_axis        func   slow_1p08V_125C   hold       0.5089    0.5133     -0.0044  ok           0.5133
    m_axis        func   slow_1p08V_125C   setup      0.8215    0.8181      0.0034  ok           0.8181
    m_axis        func   slow_1p08V_125C   hold       0.5498    0.5540     -0.0042  ok           0.5540
    ahb           func   slow_1p08V_125C   setup      6.1957    6.1982     -0.0025  ok           6.1982
    ahb           func   slow_1p08V_125C   hold       0.4068    0.4093     -0.0025  ok           0.4093
    irq_frame     func   slow_1p08V_125C   setup      8.4404    8.4437     -0.0033  ok           8.4706
    irq_frame     func   slow_1p08V_125C   hold       0.5054    0.5035      0.0019  ok           0.5304
    fabric_rst_n  func   slow_1p08V_125C   setup      7.5909    7.5890      0.0019  ok           7.5890
    fabric_rst_n  func   slow_1p08V_125C   hold       0.4083    0.4108     -0.0025  ok           0.4108
    core_rst_n    func   slow_1p08V_125C   setup      4.2120    4.2087      0.0033  ok           4.2087
    core_rst_n    func   slow_1p08V_125C   hold            -         -           -  no path           -
    scan          shift  slow_1p08V_125C   setup     37.1223   37.1276     -0.0053  ok          37.2262
    scan          shift  slow_1p08V_125C   hold       0.4359    0.4390     -0.0031  ok           0.4390
    s_axis        func   typ_1p20V_25C     setup      2.1880    2.1892     -0.0012  ok           2.1892
    s_axis        func   typ_1p20V_25C     hold       0.2795    0.2834     -0.0039  ok           0.2834
    m_axis        func   typ_1p20V_25C     setup      2.0338    2.0308      0.0030  ok           2.0308
    m_axis        func   typ_1p20V_25C     hold       0.3319    0.3358     -0.0039  ok           0.3358
    ahb           func   typ_1p20V_25C     setup      7.3616    7.3638     -0.0022  ok           7.3638
    ahb           func   typ_1p20V_25C     hold       0.2281    0.2302     -0.0021  ok           0.2302
    irq_frame     func   typ_1p20V_25C     setup      8.7365    8.7389     -0.0024  ok           8.7559
    irq_frame     func   typ_1p20V_25C     hold       0.2886    0.2872      0.0014  ok           0.3042
    fabric_rst_n  func   typ_1p20V_25C     setup      8.2258    8.2243      0.0015  ok           8.2243
    fabric_rst_n  func   typ_1p20V_25C     hold       0.2205    0.2225     -0.0020  ok           0.2225
    core_rst_n    func   typ_1p20V_25C     setup      5.5016    5.4986      0.0030  ok           5.4986
    core_rst_n    func   typ_1p20V_25C     hold            -         -           -  no path           -
    scan          shift  typ_1p20V_25C     setup     38.0742   38.0785     -0.0043  ok          38.1172
    scan          shift  typ_1p20V_25C     hold       0.2416    0.2444     -0.0028  ok           0.2444
    s_axis        func   fast_1p32V_m40C   setup      2.9739    2.9743     -0.0004  ok           2.9743
    s_axis        func   fast_1p32V_m40C   hold       0.1429    0.1461     -0.0032  ok           0.1461
    m_axis        func   fast_1p32V_m40C   setup      2.7363    2.7338      0.0025  ok           2.7338
    m_axis        func   fast_1p32V_m40C   hold       0.1929    0.1962     -0.0033  ok           0.1962
    ahb           func   fast_1p32V_m40C   setup      8.0207    8.0227     -0.0020  ok           8.0227
    ahb           func   fast_1p32V_m40C   hold       0.1258    0.1275     -0.0017  ok           0.1275
    irq_frame     func   fast_1p32V_m40C   setup      8.9063    8.9083     -0.0020  ok           8.9195
    irq_frame     func   fast_1p32V_m40C   hold       0.1711    0.1700      0.0011  ok           0.1812
    fabric_rst_n  func   fast_1p32V_m40C   setup      8.5921    8.5909      0.0012  ok           8.5909
    fabric_rst_n  func   fast_1p32V_m40C   hold       0.1214    0.1231     -0.0017  ok           0.1231
    core_rst_n    func   fast_1p32V_m40C   setup      6.2186    6.2162      0.0024  ok           6.2162
    core_rst_n    func   fast_1p32V_m40C   hold            -         -           -  no path           -
    scan          shift  fast_1p32V_m40C   setup     38.5866   38.5903     -0.0037  ok          38.6140
    scan          shift  fast_1p32V_m40C   hold       0.1248    0.1281     -0.0033  ok           0.1281

Clock insertion in ns, the earliest and latest clock pin of the model against
flat timing, with the middle of the model's two against the mean arrival at
the port registers::

    clock       corner             model min model max  flat min  flat max difference  state  model mid port regs difference  count  all regs
    core_clk    slow_1p08V_125C       1.5898    2.7727    1.5857    2.7678     0.0049  ok        2.1812    2.1550     0.0263    106    2.2965
    fabric_clk  slow_1p08V_125C       0.4333    0.5137    0.4307    0.5106     0.0031  ok        0.4735    0.4705     0.0030    381    0.4700
    core_clk    typ_1p20V_25C         1.0135    1.7803    1.0100    1.7761     0.0042  ok        1.3969    1.3619     0.0350    106    1.4562
    fabric_clk  typ_1p20V_25C         0.2752    0.3289    0.2733    0.3264     0.0025  ok        0.3021    0.2991     0.0029    381    0.2987
    core_clk    fast_1p32V_m40C       0.6805    1.2043    0.6778    1.2008     0.0035  ok        0.9424    0.9196     0.0228    106    0.9786
    fabric_clk  fast_1p32V_m40C       0.1860    0.2252    0.1846    0.2234     0.0018  ok        0.2056    0.2035     0.0021    381    0.2031

The LEF read into a floorplan::

    abstract: 195 of 195 ports and 2 of 2 supplies found in a floorplan, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

Every interface is within 5.3 ps of flat timing and the clock insertion
within 5 ps, so no port needed a fix. ``tests/unit/checks/views_cases.sh``
shows the check failing on bad views: a model of another corner, a model
without the core reset or its arc, and an abstract short of a port.
It ran on the same views after the sign-off run (rc 0)::

    abstract as written: pass as expected
    timing as written: pass as expected
    abstract without ahb_hsel: fail as expected
    slow model in place of the typical one: fail as expected
    slow delays under the typical header: fail as expected
    core_rst_n without its arc: fail as expected
    model without core_rst_n: fail as expected

Standalone constraints
======================

After the review of release 1.0, the views no longer copy
``constraints/*.sdc``, which source the sign-off command's helper by an
absolute path. Each corner's views session writes a standalone SDC for each
mode after the clock tree, with the port delays resolved against that
corner's reference registers, and ``make check-views`` reads those files with
``source`` disabled. On the release 1.0 layout the check passed with the
interface and clock tables above unchanged, and ``views_cases.sh`` gained
seven cases that must fail, each of which did: a view SDC that sources a
missing file, one that sources the helper, one that sources a file inside a
condition, one cut short, a missing shift file, one without ``fabric_clk``
and one without driving cells. The resolved port delays count from the
reference register that the views' extraction picks, which differs from
sign-off's choice at some corners. The two registers' clock arrivals differ
by at most 6.2 ps (``core_clk``, typical corner).
