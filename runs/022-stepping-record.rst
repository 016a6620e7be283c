.. ===========================================================================
.. 022-stepping-record.rst : recorded sign-off of the stepping
.. ===========================================================================

=================================================
Run 022: recorded sign-off of the stepping
=================================================

The stepping was made again from the rebuilt 1.1 database with the patch
that takes inverters first (commit 31ad72c) and signed off in whole runs
with ``--record`` at both speed grades, one after the other, in the
working checkout (the figures were committed as 7a783d4). The routing
stage took 6 s and the whole target with the GDS 41 s.

.. code-block:: text

   SIGNOFF PASS fdc-metal: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS fdc-metal-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen       10 of 10 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27

=====================================  ===============  ===============
Figure                                 13.0 ns          12.5 ns
=====================================  ===============  ===============
Setup WNS, worst mode and corner       +0.723 ns        +0.238 ns
Hold WNS, worst mode and corner        +0.090 ns        +0.090 ns
Worst setup slack of a patched path    +0.891 ns        +0.406 ns
Worst hold slack of a patched path     +0.229 ns        +0.229 ns
Power, workload, typical corner        103.16 mW        105.07 mW
Static IR drop, worst rail             0.71%            0.72%
=====================================  ===============  ===============

The stepping's own checks passed on the same layout, each with its bad
input failing: the base comparison (one cell moved), the changed
registers (46 found and expected; a list without ``cfg_q[6]`` fails),
the equivalence with the patched RTL (the unpatched 1.1 netlist fails),
the bars of a metal change (72 of 45,472 instances touched, 0.158%, no
growth; a moved cell and 230 added cells fail), the spares (10 used,
driven and loaded; a list without the mux2 fails), scan shift and reset
on the stepping's netlist, the routing stage's comparison, and the mask
list (mcon, met1, via, met2, via2 and met3 differ; an added poly shape
fails). The hand-off views of both speed grades passed their checks,
with every SPEF within 0.000 ns of sign-off's slack at the 100 worst
ends.
