.. ===========================================================================
.. 034-release-3.0-record.rst : release 3.0 recorded again at three clocks
.. ===========================================================================

======================================================
Run 034: release 3.0 recorded again at three clocks
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 54a58a3 in the
working checkout on eight threads (121 minutes, exit 0). It rebuilt the
layout at 10.0 ns from synthesis to GDS with the synchronizer placement
fix and the clock tree trim of run 033, ran the sign-off of ``fdc``
(13.0 ns) and ``fdc-fast`` (10.0 ns) with their figures written to
``runs/signoff.csv``, the own checks, the ECO rounds at 12.5 ns and the
ECO trial, the sign-off of ``fdc-eco``, the synchronizer checks of the
three clocks and the hand-off checks of the three sets. Every own check
passed, and every bad input failed as it must.

.. code-block:: text

   SIGNOFF PASS fdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fdc-fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF PASS fdc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

``fdc-fast`` is open on the four pending rows of the locked run
``reset_both`` (FDC release 3.0 notes, section 6), as in run 032. Its
goals pass: block cycles 4,096, cell area 516,117 um2 against
523,400 um2, logic and clock 32.608 mW on the 2.5 Msps workload against
34.3 mW, and the footprint against release 2.0 with no change in ports,
pins, pin order or outline.

===========================  ===========  ===========  ===========
Figure                       fdc          fdc-eco      fdc-fast
===========================  ===========  ===========  ===========
Period                       13.0 ns      12.5 ns      10.0 ns
Setup WNS                    +2.999 ns    +2.764 ns    +0.729 ns
Hold WNS                     +0.086 ns    +0.086 ns    +0.086 ns
Cell area                    516,117 um2  516,117 um2  516,117 um2
Power                        99.702 mW    101.38 mW    117.02 mW
Logic and clock              25.509 mW    25.831 mW    32.608 mW
IR drop, worst rail          0.70%        0.71%        0.85%
===========================  ===========  ===========  ===========

Own checks (excerpts):

.. code-block:: text

   latency clk_core ss_100C_1v60    7090 sinks  mean 4.082 ns  range 3.963 to 4.277 ns  skew 0.315 ns  stages 10 to 13
   latency clk_core tt_025C_1v80    7090 sinks  mean 2.301 ns  range 2.247 to 2.406 ns  skew 0.159 ns  stages 10 to 13
   latency clk_core ff_n40C_1v95    7090 sinks  mean 1.535 ns  range 1.497 to 1.596 ns  skew 0.099 ns  stages 10 to 13
   func   ss_100C_1v60     9744 pins  worst 0.294 ns at clkbuf_2_2_0_clk_core_row_middle_north_out/A  limit 0.300 ns
   u_fe_fifo.u_wr_gray_sync     clk_core       4     4      15.6       21.2       -     8.275
   10.0 limit 6.0 ns; wire-only clk_core pair 8.24 ns, margin 2.24 ns; block MTBF with wire-only pairs 5.76e+28 years
   worst u_input.u_cg_word.u_gate_west_south 3.601 ns, 41 copies
   routed cells 48,345, 516,117 um2 (+23.7% over synthesis)

The synchronizer placement check passed on all three clocks: the
write-pointer stages stand at most 15.6 um apart (run 032: 46.8 um), and
the least resolution slack is 8.106 ns at 10.0 ns against 6.0 ns; the
block MTBF at 10.0 ns is 3.8e28 years. The clock check passed at every
corner (skew 0.315, 0.159 and 0.099 ns; port registers within 0.089,
0.060 and 0.035 ns of their mean; worst slew 0.294, 0.185 and 0.136 ns).
The worst gate enable slack is +3.601 ns at 10.0 ns. The ECO rounds met
in round 0 at 12.5 ns (+2.607 ns setup, +0.086 ns hold, 0 touched), and
the trial at 9.15 ns repaired 4 setup and 124 hold ends in one round with
569 instances touched (1.18%) and +0.47% of cell area. The hand-off
views of the three sets were made and checked: each set passed its 77
items (every SPEF within 0.000 ns of sign-off's slack at the 100 worst
ends, every model's clock-to-output within 0.05 ns), and the bad views
failed.

Against run 032 the setup slack at 10.0 ns is 0.009 ns lower, hold
0.004 ns lower, cell area 3,607 um2 higher and logic and clock 0.335 mW
higher at 10.0 ns. The stopped record of the synchronizer fix alone
(run 033a: about 515,950 um2, 32.594 mW, +0.754 ns) shows that the placement
change, not the trim, moved area and power; the trim added about 170 um2 and
0.014 mW and took the skew at ss from 0.522 to 0.315 ns.
