.. ===========================================================================
.. 007-trunk-slew.rst : clock trunk slew at the slow corner
.. ===========================================================================

=========================
Run 007: clock trunk slew
=========================

The clock slew check of run 006 failed at the slow corner on 40 pins of
the tree above the leaves: the trunk along the central channel and the
roots behind the clock gates. The tree builder's slew aim (0.18 ns)
binds only the register pins, and the trunk wires between two tree
cells ran long enough to reach 0.36 ns with maximum RC::

    FAIL  func   ss_100C_1v60   clkbuf_4_0_0_clk_core/X: 0.363 ns over 0.300 ns
    FAIL  func   ss_100C_1v60   clkbuf_5_1_0_clk_core/A: 0.364 ns over 0.300 ns
    FAIL  func   ss_100C_1v60   clkbuf_0__2308_/X: 0.326 ns over 0.300 ns
    all    ss_100C_1v60   40 pins over the limit

1 Trials
========

Four trees were built, routed and checked from the same placement. The
router's figures are its own; the slew is the clock slew check's at the
slow corner.

=======  =================================  ===========  =============  ============  =========
Trial    Tree setting                       Latency      Worst slew     Pins over     Setup WNS
=======  =================================  ===========  =============  ============  =========
007a     at most 150 um between cells       9.6-10.2 ns  0.256 ns       0             +2.358 ns
007b     register slew aim 0.14 ns          5.3-5.7 ns   0.320 ns       62            +2.539 ns
007c     at most 250 um between cells       7.1-7.3 ns   0.239 ns       0             +3.508 ns
007d     at most 350 um between cells       6.2-6.4 ns   0.312 ns       18            +3.643 ns
=======  =================================  ===========  =============  ============  =========

A sharper aim at the register pins (007b) left the trunk as it was.
Bounding the wire between tree cells cured it, at a cost in latency that
150 um made large.

2 Fix
=====

The tree is built with at most 250 um between two of its cells (007c).
On the rebuilt layout the clock slew check gives, in both modes:

==============  ==========  ===========================  ============
Corner          Pins        Worst                        Over 0.30 ns
==============  ==========  ===========================  ============
ss_100C_1v60    8543        0.239 ns, clkbuf_18_10_0     0
tt_025C_1v80    8543        0.151 ns, clkbuf_18_11_0     0
ff_n40C_1v95    8543        0.103 ns, clkbuf_18_11_0     0
==============  ==========  ===========================  ============

Its bad input, which first swapped the leaf buffers in a routed DEF, broke
the extraction instead of the limit (``STA-1670`` on the written SPEF), so
the check failed for the wrong reason. It now swaps them in the DEF with
the wiring taken out and fails on 4,032 pins, worst 1.59 ns.

The mean latency at the port registers of ``clk_core`` rose from about
5.5 ns to 7.1 ns at the slow corner. The macros' port 1 clock pins of
``u_bank3`` and ``u_ts1`` now arrive 0.42 to 0.44 ns before the mean of
their read data registers, which adds to the half-period read path's
setup time and takes nothing from its hold time.
