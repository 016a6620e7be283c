.. ===========================================================================
.. runs.rst : table of the FDC layout runs
.. ===========================================================================

==============
FDC runs
==============

Each run that decided something is listed below, with a record of its own
in this folder. Timing is at ss, 1.60 V, 100 C with 5% OCV and the
specification's uncertainty; before the clock tree, clocks are ideal.

=====  ===========  ==========  ==========  ========  ==========  ==========  ==========  =====================
Run    Commit       Stage       WNS (ns)    TNS (ns)  Hold (ns)   Overflow    DRC         Cell area (um2)
=====  ===========  ==========  ==========  ========  ==========  ==========  ==========  =====================
001    e7e4311      placement   +0.742      0.000     not timed   not run     not run     387,992 synthesized
=====  ===========  ==========  ==========  ========  ==========  ==========  ==========  =====================
