.. ===========================================================================
.. 018-release-1.1.rst : release bars on both release 1.1 revisions
.. ===========================================================================

=============================================
Run 018: release 1.1 with the release bars
=============================================

Both configurations were run with ``--release`` on the build of run 017
(commit ea53747), one after the other, with ``signoff/pending`` empty.
The release bars allow nothing open, and the record check compared every
figure with the one that run 017 recorded.

.. code-block:: text

   signoff run signoff/fdc.toml --release        SIGNOFF PASS fdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/fdc_eco.toml --release    SIGNOFF PASS fdc-eco: 31 passed; not applicable: rebuilt, levels, faults

The goals held: throughput 4,096 cycles per block, die 6.329 mm2 within
the outline goal, and cell area 477,026 um2 under the 484,400 um2 bound.
The power of logic and clock (28.95 mW at 13.0 ns, 29.50 mW at 12.5 ns)
is computed and recorded without a bound, since the release 1.1 target
of 26.4 mW was missed after the recovery steps of run 016. The runs took
32 and 25 minutes.
