.. ===========================================================================
.. 023-clean-make-signoff.rst : release 1.2 from a clean checkout
.. ===========================================================================

=================================================
Run 023: release 1.2 from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of
commit 7a783d4 (the recorded figures of run 022) with an empty HOME. It
rebuilt the 1.1 base, signed off both release 1.1 configurations on it,
ran their own checks, the ECO rounds and trial, then made the stepping
from the rebuilt base, signed off both speed grades, ran the stepping's
own checks with their bad inputs and the hand-off checks of all four
revisions. It ended with exit status 0 after 135 minutes.

.. code-block:: text

   SIGNOFF PASS fdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fdc-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fdc-metal: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS fdc-metal-eco: 31 passed; not applicable: rebuilt, levels, faults
   stepping: build/fdc/route/fdc.def is the released layout (eb594fe8...f819338)
   changed_registers: 46 registers changed, 46 expected
   check_stepping: 0 failed
   layers differing: 6 of 51 (mcon, met1, via, met2, via2, met3)
   handoff-check: all passed (four revisions)

With ``--release`` every configuration held its figures within 2% of the
record and had nothing open. The rebuilt base DEF carried run 020's
checksum, and the stepping's routed DEF is byte-equal to run 022's, so
the figures of run 022 stand for this run too.
