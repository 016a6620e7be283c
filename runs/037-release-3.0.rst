.. ===========================================================================
.. 037-release-3.0.rst : release 3.0 with the release bars, clean checkout
.. ===========================================================================

================================================================
Run 037: release 3.0 with the release bars from a clean checkout
================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
74a1d7a, with the locked tree beside it and an empty HOME, and took 117
minutes; ``make handoff`` followed it and passed. The clone rebuilt the
layout from synthesis, and the routed DEF was byte-equal to that of runs
034 and 035 (SHA-256 2aa50734...). The make target exited with status 0.

.. code-block:: text

   SIGNOFF PASS fdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fdc-fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fdc-eco: 31 passed; not applicable: rebuilt, levels, faults
   fdc:      setup_slack_ns=2.9992 hold_slack_ns=0.086376 logic_clock_power_mw=25.509 cell_area_um2=5.1612e+05
   fdc-eco:  setup_slack_ns=2.7642 hold_slack_ns=0.086376 logic_clock_power_mw=25.831
   fdc-fast: setup_slack_ns=0.72891 hold_slack_ns=0.086376 logic_clock_power_mw=32.608 (2.5 Msps workload)

The difference from run 035 is the case of the locked run 10
(``reset_both``), written again so that its resets cut the fourth block
at every grade (run 036), and the empty ``signoff/pending``. The check
``lock`` ran against the locked tree and passed in all three; ``record``
found every figure within 2% of ``runs/signoff.csv``, so nothing was
recorded again. Coverage and the mutant draw with the release bars, which
leave out ``fdc-fast``'s extra runs, are given in the table below against
run 034.

=========================  ===================  ===================  ===================
Figure                     ``fdc``              ``fdc-eco``          ``fdc-fast``
=========================  ===================  ===================  ===================
Lines, branches            98.914%, 98.532%     98.914%, 98.532%     98.914%, 98.532%
Mutants, all (bar 85%)     27 of 30             27 of 30             27 of 30
Mutants, control (70%)     16 of 20             16 of 20             15 of 20
Run 034, same runs         27 of 30, 16 of 20   27 of 30, 16 of 20   stopped at run 10
=========================  ===================  ===================  ===================

The survivors of ``fdc`` and ``fdc-eco`` are run 034's: 10, 15 and 16 over
all modules, 93, 95, 101 and 105 in control logic. ``fdc-fast`` leaves
mutant 91 as well (``load_start`` stuck at 0 in the loader's step
register), as in run 036 with the extra runs. It is listed in the
testbench notes.

The own checks passed, each bad input among them failing as it must. The
clock check read a skew of 0.315, 0.159 and 0.099 ns at ss, tt and ff
against the restated targets of 0.40, 0.25 and 0.17 ns, and its new bad
input failed at 0.439 ns. The late case passed at 13.0 ns and failed at
10.0 ns on "dm_last of a block with no marked 128th sample word", and the
generator refused it at 10.0 ns. The port table's generator refused a
report without the ``dm_ready`` rows, and ``make port-table
PORT_TABLE_RUN=037`` on this run's reports gave run 034's figures. The
ECO rounds at 12.5 ns met in round 0 (+2.607 ns, 0 instances touched),
and the ECO trial at 9.15 ns repaired round 0's misses (setup -0.096 ns
at 4 endpoints, hold -0.044 ns at 124) in round 1.
