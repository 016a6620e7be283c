.. ===========================================================================
.. 019-clean-make-signoff.rst : make signoff of the final release 1.1 tree
.. ===========================================================================

==============================================
Run 019: make signoff of the release 1.1 tree
==============================================

Run 017 found two own checks that failed on their scripts, not on the
layout. After their fixes ``make signoff`` ran once more in a clean
checkout of the release tree (the tree of commit 080865a) with an empty
HOME, beside the release runs of run 018.

It ended with exit status 0 after 89 minutes: the base and the ECO
revision passed sign-off with the release's record (``SIGNOFF PASS fdc:
30 passed`` and ``SIGNOFF PASS fdc-eco: 31 passed``), and every own check
and every bad input passed, the ECO rounds (nothing to repair at
12.5 ns), the ECO trial at 12.0 ns with a hold uncertainty of 0.19 ns,
the equivalence of the routed, ECO and trial netlists, and the hand-off
views and checks of both revisions among them.

The routed DEF is byte-equal to run 017's, and the GDS differs only in
the dates of its record headers.
