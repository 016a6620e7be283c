.. ===========================================================================
.. 009-signoff-pass.rst : whole sign-off run that passes
.. ===========================================================================

=================================
Run 009: sign-off pass at 13.0 ns
=================================

The layout of run 008, unchanged, was judged once more by a whole
``signoff run signoff/fdc.toml`` (29 minutes) with the pending list
empty. The verdict was::

    SIGNOFF PASS fdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals that of run 008, which ``runs/signoff.csv`` holds, so
the check ``record`` passed too (16 of 16 items). Its timing, area, power
and IR figures are those of run 008. The check ``rtl`` rests on 20,000
random cycles for 1,219 of its 21,717 compare points (the multiplier and
adder registers of the butterflies, trackers and combiner), as its note
says; the equivalence checker proves the same routed netlist equal to the RTL
(``make equiv-routed``).

1 Own checks
============

The own checks of ``make signoff`` were run on the same layout, and each
bad input was seen to fail. Their results are listed below.

==========================  ============================================  ===============================
Check                       Result on the layout of run 008               Bad input, result
==========================  ============================================  ===============================
``check-scan``              8 chains (895 to 896, and 797 flops) shift a  first scan flop's SCE tied low:
                            pattern with no error                         chain 3 fails
``check-reset-known``       1,500 core cycles after reset, no control     dm_valid buffer fed X: 1,500
                            output unknown                                cycles unknown
``check-clock-slew``        8,543 tree pins, worst 0.239 ns (slow),       leaf buffers at clkbuf_1:
                            0.151 ns (typical), 0.103 ns (fast), in both  4,032 pins over, worst 1.59 ns
                            modes, against 0.30 ns
``check-floorplan-routed``  every floorplan and scan target met           bank upright, fe_valid moved:
                                                                          both reported
``equiv-routed``            equivalent to the RTL                         dm_data[0] inverted: not
                                                                          equivalent
==========================  ============================================  ===============================

2 Report excerpt
================

The check lines of the run's report (report.json, verdict PASS) are::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    N/A   frozen       0 of 0 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  corners      12 of 12 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    N/A   rebuilt      0 of 0 items passed
    N/A   levels       0 of 0 items passed
    PASS  goals        1 of 1 items passed
    N/A   faults       0 of 0 items passed
    PASS  record       16 of 16 items passed
