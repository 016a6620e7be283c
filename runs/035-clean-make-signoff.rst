.. ===========================================================================
.. 035-clean-make-signoff.rst : release 3.0 with the release bars, clean checkout
.. ===========================================================================

===================================================================
Run 035: release 3.0 with the release bars from a clean checkout
===================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
e01d242 with an empty HOME and took 141 minutes. It rebuilt the layout
from synthesis; the routed DEF was byte-equal to that of run 034 (SHA-256
2aa50734...), and all three configurations gave the figures of run 034.
The make target exited with status 2, from the ``fdc-fast`` verdict
alone: every own check, bad input, ECO round and hand-off check that it
runs after the two sign-off runs passed.

.. code-block:: text

   SIGNOFF PASS fdc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL fdc-fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS fdc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   fdc:      setup_slack_ns=2.999 hold_slack_ns=0.086 logic_clock_power_mw=25.509 cell_area_um2=516117
   fdc-eco:  setup_slack_ns=2.764 hold_slack_ns=0.086 logic_clock_power_mw=25.831
   fdc-fast: setup_slack_ns=0.729 hold_slack_ns=0.086 logic_clock_power_mw=32.608 (2.5 Msps workload)

The release bars allow nothing open, so the four pending items of
``fdc-fast`` fail there; each fails on the locked run ``reset_both`` alone
(bench: 15 of 16 items; coverage and mutants stop at that run; gatesim
on the synthesized and final netlists). The check ``lock`` is not
applicable in a clone that has no locked tree beside it; it passed in
the working checkout (run 034).

The own checks gave run 034's results: ECO round 0 met at 12.5 ns
(+2.607 ns, 0 instances touched); the ECO trial at 9.15 ns exercised
both repairs (round 0: setup -0.096 ns at 4 ends, hold -0.044 ns at 124)
and round 1 met them (+0.031 and +0.033 ns) with 569 of 48,353 instances
touched (1.18%); ``bench-fast`` passed at 4,096 block cycles and
``bench-fast-reset`` (the case ``reset_both_fast``) passed with the fourth
block cut (128 expected words abandoned), each failing at 13.0 ns as its
bad run must; the hand-off checks of the three clocks passed.
