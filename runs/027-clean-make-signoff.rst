.. ===========================================================================
.. 027-clean-make-signoff.rst : release 2.0 signed off from a clean checkout
.. ===========================================================================

=======================================================
Run 027: release 2.0 signed off from a clean checkout
=======================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
e71c4ec with an empty HOME and took 76 minutes (exit 0). The rebuilt
base's routed DEF was byte-equal to that of run 026 (SHA-256 53b02ee3...),
and both revisions gave the figures of run 026.

.. code-block:: text

   SIGNOFF PASS fdc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fdc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   fdc:     setup_slack_ns=0.61301 hold_slack_ns=0.09985 logic_clock_power_mw=23.891
   fdc-eco: setup_slack_ns=0.12801 hold_slack_ns=0.09985 logic_clock_power_mw=24.193

The release bars allow nothing open, and ``signoff/pending`` was empty.
The check ``lock`` is not applicable in a clone that has no locked tree
beside it; it passed in the working checkout (run 026). The own checks, the ECO rounds (round 0 met at 12.5 ns,
0 instances touched), the ECO trial (787 instances touched, 1.75%), the
enable slack of every gate copy, the clock-gate inventory and the
hand-off checks of both revisions passed, each bad input failing as it
must.

Release 1.2 was rebuilt in the same session from a clean clone of its
release commit 5c123c2 with ``make stepping`` and an empty HOME
(2.2 minutes on four threads). Its base DEF carried run 020's checksum
(eb594fe8...), and the stepping's routed DEF was byte-equal to the one
kept from the stepping's earlier working build.
