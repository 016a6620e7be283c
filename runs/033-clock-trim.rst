.. ===========================================================================
.. 033-clock-trim.rst : synchronizer placement and clock tree trim at 10.0 ns
.. ===========================================================================

==============================================================
Run 033: synchronizer placement and clock tree trim at 10.0 ns
==============================================================

Run 032 left one own check failing: two stages of
``u_fe_fifo.u_wr_gray_sync`` stood 28.5 and 46.8 um apart (limit 25 um),
because bit 3's chain met the ``u_ib1`` macro at its row's end and the
next stage was put past the macro. The placement script now gives a
chain's first stage the nearest row whose whole stretch meets no macro,
row gap or core end (commit da2207e). After run 032 an earlier form of
that fix had moved the builder's balance so that the skew at ss rose to
0.601 ns, over the 0.55 ns target, which is why the tree's balance was
taken up here first.

All layouts below were routed at 10.0 ns from the release 3.0 netlist of
run 032 (synthesis and floorplan unchanged), on eight or four threads;
each was built twice where stated and came out byte for byte the same.
The figures are the project's clock check (``scripts/clock_slew.tcl``) on
the routed layout with sign-off's extraction rules, and the router's own
timing at 10.0 ns (slow corner setup, fast corner hold).

033a: synchronizer fix alone (commit da2207e)
=============================================

The write-pointer stages stand at most 15.6 um apart; every synchronizer
meets its distances. Built twice, the placed, tree and routed DEFs were
the same. Clock skew 0.522, 0.283 and 0.177 ns at ss, tt and ff, mean
latency 4.085, 2.302 and 1.536 ns, port registers within 0.161 ns of
their mean at ss, worst slew 0.289 ns. Router: setup +0.553 ns, hold
+0.106 ns. The targets are met, but the skew at ss is 0.03 ns under its
target, and the balance moves with any change of placement.

A record run (``make signoff SIGNOFF_FLAGS=--record``) of this commit was
stopped once both sign-off runs had ended and the own checks were under
way, because the trim below was ready; its sign-off figures are given
here, and were not kept in ``runs/signoff.csv``: ``fdc`` SIGNOFF PASS,
+3.028 ns setup, +0.087 ns hold, cell area about 515,950 um2 (the log
gives four digits), logic and clock
25.498 mW; ``fdc-fast`` SIGNOFF OPEN on the four pending rows of
``reset_both``, +0.754 ns setup, 32.594 mW on the 2.5 Msps workload.

Where the skew came from
========================

The routed arrivals of 033a at ss, grouped by row and gate copy, spread
from 3.80 ns (a lone macro clock pin, ``u_bank3`` port 0, at the end of a
chain of builder buffers in the east north row) to 4.32 ns (the
registers behind the ``u_bank0`` and ``u_bank1`` port gates in the middle
north row, whose leaf driver carries eight gate copies and 0.175 pF).
Without the two ends the spread is about 0.26 ns. The builder balances
the branches behind the gate copies against the free ones in whole
stages, so that a group that is one stage short, or whose leaf driver is
heavily loaded, ends 0.15 to 0.25 ns off the mean.

033b to 033f: the trim
======================

The trim (``flow/clock_trim.tcl``) takes the tree below the hand levels
as it stands and moves whole branches: a branch of ``clk_core`` whose
every sink is early by more than 0.05 ns gets its highest free cell a
size smaller, a late one a size larger, and a move is kept only if the
branch's centre comes nearer the mean and the estimated slew at the
cell's loads stays within a bound. It runs after the tree on placement
estimates and again on the global routes before repair. The variants
are listed below (skew at ss, tt and ff; "perturbed" is the same flow on
the placement of run 032's synchronizer script, as a second input).

=====  ========================================  ======================  ============================================
Run    Trim                                      Skew (ns)               Result
=====  ========================================  ======================  ============================================
033b   after the tree, one size a step, bound    0.412, 0.246, 0.160     worst slew 0.287 ns
       0.25 ns
033c   and again on the global routes            0.373, 0.226, 0.149
033d   every size on the early or late side      0.319, 0.189, 0.129     perturbed: 0.526, 0.291, 0.189; three pins
       tried, the best kept                                              of a builder net at 0.310 ns, over the
                                                                         0.30 ns limit
033e   bound 0.20 ns, smallest ``clkbuf_2``      0.383, 0.211, 0.140     perturbed: 0.503, 0.280, 0.184; a group of
                                                                         226 registers behind a parser gate copy
                                                                         0.18 ns early, which no size slows within
                                                                         the bound
033f   and one ``clkbuf_8`` in front of a        0.315, 0.159, 0.099     perturbed: 0.348, 0.221, 0.144, with eight
       branch that stays more than 0.15 ns                               buffers; three pins of a builder net the
       early                                                             trim did not touch at 0.314 ns slew
=====  ========================================  ======================  ============================================

033f is committed (54a58a3). On the release layout it resizes 72 cells of
the builder's tree and gate copies (41 to ``clkbuf_4``, 30 to
``clkbuf_16``, 3 copies to ``sdlclkp_4``, some of them twice) and adds two
``clkbuf_8``: one in front of the east north row's lone macro branch and
one in front of a middle channel branch. Its routed figures: mean latency
4.082, 2.301 and 1.535 ns, skew 0.315, 0.159 and 0.099 ns, port registers
within 0.089, 0.060 and 0.035 ns of their mean, worst slew 0.294 ns at
ss. Router: setup +0.604 ns, hold +0.091 ns. ``signoff run
signoff/fdc_fast.toml --only slack,electrical`` on its GDS passed with
+0.729 ns setup and +0.086 ns hold at 10.0 ns (run 032: +0.738 and
+0.090 ns).

Weaknesses
==========

* The trim judges on estimates. Placement estimates put the range at
  about 0.29 ns where the routed layout reads 0.32 ns, and the late end
  behind the middle north row's leaf driver is not seen until extraction.
* On the perturbed placement, a builder net that the trim did not touch
  routed to 0.314 ns of slew at ss, over the SDC's 0.30 ns limit; the
  clock check fails such a layout, and the trim does not repair slew.
* The buffers in front of early branches are balance cells in the sense
  of release 2.0, two on the release layout (2.0 had 208).
