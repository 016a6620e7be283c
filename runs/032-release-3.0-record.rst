.. ===========================================================================
.. 032-release-3.0-record.rst : release 3.0 recorded at three clocks
.. ===========================================================================

==============================================
Run 032: release 3.0 recorded at three clocks
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 54c5797 in the
working checkout on eight threads (113 minutes, exit 1). It rebuilt
the layout at 10.0 ns from synthesis to GDS, ran the sign-off of ``fdc``
(13.0 ns) and ``fdc-fast`` (10.0 ns) with their figures written to
``runs/signoff.csv``, the own checks, the ECO rounds at 12.5 ns and the
ECO trial, the sign-off of ``fdc-eco``, the synchronizer checks of the
three clocks and the hand-off checks of the three sets.

.. code-block:: text

   SIGNOFF PASS fdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fdc-fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF PASS fdc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

``fdc-fast`` is open on the four pending rows of the locked run
``reset_both`` (FDC release 3.0 notes, section 6). Its goals pass: block
cycles 4,096, cell area 512,510 um2 against 523,400 um2, logic and clock
32.273 mW on the 2.5 Msps workload against 34.3 mW, and the footprint
against release 2.0 with no change in ports, pins, pin order or outline.

===========================  ===========  ===========  ===========
Figure                       fdc          fdc-eco      fdc-fast
===========================  ===========  ===========  ===========
Period                       13.0 ns      12.5 ns      10.0 ns
Setup WNS                    +2.734 ns    +2.474 ns    +0.738 ns
Hold WNS                     +0.090 ns    +0.090 ns    +0.090 ns
Cell area                    512,510 um2  512,510 um2  512,510 um2
Power                        99.459 mW    101.135 mW   116.690 mW
Logic and clock              25.260 mW    25.576 mW    32.273 mW
IR drop, worst rail          0.70%        0.71%        0.85%
===========================  ===========  ===========  ===========

The own checks passed but one: the synchronizer placement check, on all
three clocks, found two stages of ``u_fe_fifo.u_wr_gray_sync`` 28.5 and
46.8 um apart against 25 um, because bit 3's chain meets the ``u_ib1``
macro at its row's end and the placement took the next row:

.. code-block:: text

   FAIL  u_fe_fifo.u_wr_gray_sync bit 2 stage distance: ... stage[2][2] to ... stage[3][2] 28.5 um, limit 25.0 um
   FAIL  u_fe_fifo.u_wr_gray_sync bit 3 stage distance: ... stage[1][3] to ... stage[2][3] 46.8 um, limit 25.0 um

Every resolution slack is at least 11.1 ns at 13.0 ns and 8.2 ns at
10.0 ns, and the MTBF check passed on each configuration (block MTBF
3.9e28 years at 10.0 ns). The clock check passed at every corner with the
10.0 ns targets (skew 0.522, 0.274 and 0.177 ns, worst slew 0.294 ns at
ss). The worst gate enable slack is +3.180 ns at 10.0 ns. The ECO rounds
met in round 0 at 12.5 ns (+2.472 ns setup, +0.090 ns hold, 0 touched),
and the trial at 9.15 ns repaired 12 setup and 165 hold ends in one round
with 550 instances touched (1.14%) and +0.47% of cell area. The hand-off
views of the three sets were made and checked: each of the 13.0, 12.5 and 10.0 ns sets passed its 77 items (every SPEF within 0.000 ns of sign-off's slack at the 100 worst ends, every model's clock-to-output within 0.05 ns), and the bad views failed.
