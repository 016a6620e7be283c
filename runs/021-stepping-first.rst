.. ===========================================================================
.. 021-stepping-first.rst : first sign-off of the metal-only stepping
.. ===========================================================================

==================================================
Run 021: first sign-off of the metal-only stepping
==================================================

The first stepping layout was made from the rebuilt 1.1 database of run
020 (commit 8653a9c, working tree): the logical patch on the spares
(``eco/spares.tcl``), the routing of its 27 nets below met4
(``eco/route.tcl``) and the GDS. Every own check of the stepping passed
on it, and a whole ``signoff run signoff/fdc_metal.toml --record`` at
13.0 ns gave ``SIGNOFF PASS fdc-metal: 31 passed``.

=====================================  ================================
Figure                                 Run 021
=====================================  ================================
Setup WNS, worst mode and corner       +0.723 ns
Hold WNS, worst mode and corner        +0.090 ns
Cell area                              477,026 um2 (1.1: 477,026 um2)
Power, workload, typical corner        103.16 mW
Worst setup slack of a patched path    +1.184 ns (``u_coef.q_next[23]``, func, ss)
Worst hold slack of a patched path     +0.251 ns (shift and func, ff)
Instances touched                      72 of 45,472 (0.158%)
Mask layers changed                    mcon, met1, via, met2, via2, met3
=====================================  ================================

The patch was sound, but it spent the wrong spares. Its nearest-spare
rule took any cell that can invert, so five of the six inverters of C2
landed on nand2 and nor2 gates with their inputs joined, while the
inverters of the same clusters stayed free. A later stepping would then
lack two-input gates where it needs them most. A nand2 or nor2 now counts
50 um farther than an inverter, which keeps it for a cluster that has no
inverter left (commit 31ad72c). The patch then used 5 inverters, 3 nor2,
1 nand2 and 1 mux2, in place of 2 inverters, 4 nor2, 3 nand2 and 1 mux2,
and the layout was made again for run 022. This run's record rows were
not kept.
