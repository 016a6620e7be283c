.. ===========================================================================
.. 012-frozen-outline-signoff.rst : base revision at the frozen outline
.. ===========================================================================

==============================================
Run 012: base revision at the frozen outline
==============================================

The base revision was laid out again at the outline frozen with the RTL,
with the designed clock tree of run 011, and judged by a whole ``signoff
run signoff/fdc.toml --record`` (23 minutes, 12 cores) with the pending
list empty. The layout was built at commit 79cfd61; the flow's inputs are
unchanged up to the commit that records this run. The verdict was::

    SIGNOFF PASS fdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A whole run one commit earlier (run 012a, commit 9e8ec49, in a separate
checkout) had failed one check, because the old scan stitching ended
chain 1 on the first stage of the core reset synchronizer::

    FAIL  crossings    8 of 9 items passed
            fail reset/rst_core_n: rst_core_n to u_rst_core.meta: stage 1 of 2 (u_rst_core.meta)
            must feed one flip-flop of its own clock and nothing else, and feeds scan_out[1], u_rst_core.held

The stitching now keeps synchronizer stages out of the last eight flops of
every chain (commit 79cfd61), and every other check of run 012a passed,
DRC and LVS among them.

1 Outline and utilization
=========================

The outline is given in the table below, with sign-off's figures.

=========================  ===============================  ===============================
Figure                     Run 009 (first placement)        Run 012 (frozen outline)
=========================  ===============================  ===============================
Die                        4,233.8 x 1,425.3 um, 6.034 mm2  4,333.2 x 1,460.6 um, 6.329 mm2
Core                       4,213.6 x 1,403.5 um             4,313.0 x 1,438.9 um
Cell area (sign-off)       518,183 um2                      504,553 um2
Utilization (sign-off)     48.2%                            45.8%
Power, workload, typical   104.1 mW                         103.5 mW
IR drop, worst rail        0.69%                            0.71%
Wire length                2.62 m                           2.66 m
=========================  ===============================  ===============================

The die lies within the locked goal (6.25 to 6.38 mm2). Utilization is
below 46% because the routed cell area fell by 13,600 um2, mostly hold
cells (section 4).

2 Clock trees
=============

The project's clock check (``make check-clock-slew``) measured both
layouts with the same script and sign-off's extraction rules. Its figures
are listed below; latency is the mean insertion delay over all register
and macro clock pins, skew the spread over all of them, and the port
registers' spread is the largest distance from their mean.

=================================  ==================  ==================  ==================
Figure                             ss_100C_1v60        tt_025C_1v80        ff_n40C_1v95
=================================  ==================  ==================  ==================
``clk_core`` latency, run 009      7.305 ns            4.062 ns            2.712 ns
``clk_core`` latency, run 012      3.854 ns            2.174 ns            1.452 ns
``clk_core`` skew, run 009         0.840 ns            0.497 ns            0.305 ns
``clk_core`` skew, run 012         0.266 ns            0.156 ns            0.108 ns
``clk_core`` port registers, 009   0.312 ns            0.120 ns            0.071 ns
``clk_core`` port registers, 012   0.104 ns            0.069 ns            0.055 ns
``clk_fe`` latency, run 009        3.297 ns            1.861 ns            1.263 ns
``clk_fe`` latency, run 012        2.508 ns            1.423 ns            0.964 ns
Stages to a register, run 009      24 to 26            24 to 26            24 to 26
Stages to a register, run 012      10 to 13            10 to 13            10 to 13
Worst tree-pin slew, run 012       0.288 ns            0.183 ns            0.131 ns
=================================  ==================  ==================  ==================

Sign-off's own figures agree: its ``clock_latency_ns`` fell from 6.96 ns
(run 008) to 3.67 ns, its port skew from 0.252 to 0.093 ns, and the clock
pin slew at the typical corner is 122 ps (150 ps allowed). Every tree
target of the specification (section 14) is met at every corner. The
old layout fails the latency targets, which the check was seen to do.

3 Flow against sign-off
=======================

The setup slack of sign-off's 100 worst endpoints (func, slow corner) is
compared with the flow's own figures in ``012-correlation.txt``. A short
excerpt follows::

    Endpoint                                    Sign-off    router     Diff
    g_bfly[0].u_bfly.product_im[32]$_DFF_P_/D      1.078     0.913   -0.165
    g_bfly[1].u_bfly.re_re_high[24]$_DFF_P_/D      1.158     1.050   -0.108
    u_tracker0.s6_step_q[20]$_DFF_P_/D             1.174     1.041   -0.133

    worst slack: sign-off 1.078 ns, router 0.913 ns, difference -0.165 ns
    over the 100 endpoints listed by both: mean difference -0.188 ns, range -0.327 to -0.076 ns

The 2.0 ns gap of runs 007 to 010 came from the flow's slack summary,
which took the worst path of the first path group (the reset recovery
checks) instead of the worst over all groups. The router's ``clk_core``
group had read +1.346 ns against sign-off's +1.304 ns on run 009. With the
flow's estimates and extraction moved to the kit's maximum and minimum RC
rules and cut resistances (commit 0e910b9), the router reads 0.165 ns
below sign-off. That misses the aim of 0.15 ns by 15 ps, on the safe
side. The router's extractor gives 8% more capacitance than sign-off's
with the same rules file (531.6 against 500.0 pF summed over all nets of
this layout); its options for coupling reach and context depth changed
that by at most 1.6%, so it was left as it is. After the clock tree the
flow reads 0.179 ns below sign-off, and after placement (ideal clocks)
0.065 ns above it.

4 Area growth
=============

The growth of cell area from synthesis to routing is given by cause in
``012-area-growth.txt``. The totals are listed below.

==================================  ==============  ==============
Cause                               Run 009         Run 012
==================================  ==============  ==============
Scan flop swap                      +44,234 um2     +44,234 um2
Buffers of timing-driven placement  +53,684 um2     +66,757 um2
and setup repair
Setup repair, rebuilt logic         +13,965 um2     +15,455 um2
Clock tree                          +13,339 um2     +13,434 um2
Design repair and port buffers      +3,842 um2      +6,791 um2
Hold cells                          +4,397 um2      +246 um2
Resizing                            +17,191 um2     +4,141 um2
Antenna diodes and buffers          +329 um2        +441 um2
Removed buffers and logic           -17,020 um2     -31,167 um2
Total                               +133,961 um2    +120,330 um2
                                    (+34.9%)        (+31.3%)
==================================  ==============  ==============

The balanced tree cut the hold repair from 954 cells to 61. The
placement's timing buffers are the largest part; placement without its
timing mode was tried on the run 009 layout and repair then added most of
that area back (8,900 um2 less placed area, 0.37 ns less slack at
placement), so it stays.
The setup repair at each stage also resizes cells on paths that meet;
running it only where an endpoint is short of its margin was tried and
lost 0.9 ns of router WNS for no saving, so it stays too. The hold
repair's 0.10 ns margin over the 0.05 ns uncertainty stays, because on
run 009's endpoints sign-off's hold slack lay up to 0.127 ns below the
router's figure at repair time.

5 Timing by mode and corner
===========================

Sign-off's worst slacks are given in the table below.

======  ==============  ==============  ==============
Mode    Corner          Setup WNS       Hold WNS
======  ==============  ==============  ==============
func    ss_100C_1v60    +1.078 ns       +0.476 ns
func    tt_025C_1v80    +3.989 ns       +0.197 ns
func    ff_n40C_1v95    +5.032 ns       +0.090 ns
shift   ss_100C_1v60    +2.198 ns       +0.476 ns
shift   tt_025C_1v80    +6.808 ns       +0.197 ns
shift   ff_n40C_1v95    +8.727 ns       +0.090 ns
======  ==============  ==============  ==============

TNS is zero everywhere. The worst setup path lies in a butterfly unit.
The shift mode's reset bypass, which the flow did not time before
commit 0e910b9, has +2.2 ns; in a timing-only trial before that commit it
had +0.20 ns. At 12.5 ns the same layout has +0.592 ns of setup and
+0.090 ns of hold slack by the ECO round's timing with sign-off's
parasitics (run 013).

6 Own checks
============

The own checks of ``make signoff`` were run on the same layout, and each
bad input was seen to fail. Their results are listed below.

==============================  ============================================  ======================================
Check                           Result on the layout of run 012               Bad input, result
==============================  ============================================  ======================================
``check-scan``                  8 chains (6 x 895, 896 and 797 flops) shift   first scan flop's SCE tied low:
                                with no error                                 chain 5 fails
``check-reset-known``           1,500 core cycles after reset, no control     dm_valid buffer fed X: 1,500
                                output unknown                                cycles unknown
``check-clock-slew``            8,685 tree pins at most 0.288 ns; latency,    all leaf buffers at clkbuf_1: 15,274
                                skew and port spread within the targets       pins over (worst 1.71 ns), latency,
                                                                              skew and port spread fail
``check-floorplan-routed``      every floorplan and scan target met,          bank upright, pin moved, chain 7 ends
                                utilization 45.8%                             on a synchronizer and mixes clocks:
                                                                              all reported
``equiv-routed``                equivalent to the RTL                         dm_data[0] inverted: not equivalent
==============================  ============================================  ======================================

7 Report excerpt
================

The check lines of the run's report (verdict PASS) are::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    figures: cell_area_um2=5.0455e+05 die_area_um2=6.3292e+06 power_mw=103.45
             setup_slack_ns=1.0784 hold_slack_ns=0.089967 timed_endpoints=31193

The check ``rtl`` rests on random cycles for the multiplier and adder
registers, as its note says; the equivalence checker proves the routed
netlist equal to the RTL (``make equiv-routed``). Timing, power and drop
figures that rest on the SRAM macros use their typical-only view and are
estimates.

8 A fault of the clock check's bad input
========================================

The rebuild of both revisions from a clean checkout (``make signoff``,
run 015) stopped the target ``check-clock-slew-bad``: its damaged layout
has no wiring, so nothing was extracted and no SPEF was written. In the
working build a SPEF of an earlier run lay at the same path and was read
in its place, so the bad input had been judged on stale parasitics (the
figure 0.889 ns first given above). The script now deletes the SPEF before
it extracts, fails when none is written, and times the bad input with
placement estimates. Rerun on this layout, the bad input fails on 15,274
tree pins (worst 1.71 ns) and on the latency, skew and port targets, and
the good layout passes as before.

