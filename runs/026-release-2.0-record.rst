.. ===========================================================================
.. 026-release-2.0-record.rst : recorded sign-off of release 2.0
.. ===========================================================================

=================================================
Run 026: recorded sign-off of release 2.0
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working checkout at
commit 78ed056, with the build folder emptied of the release 1.1 layouts
first, and took 74 minutes (exit 0). It rebuilt the base from synthesis to
GDS (its routed DEF equal to that of run 025b), signed off the base at
13.0 ns, ran the own checks, the ECO rounds and the ECO trial, signed off
the ECO revision at 12.5 ns and wrote and checked the hand-off views of
both revisions.

.. code-block:: text

   SIGNOFF PASS fdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fdc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   fdc:     setup_slack_ns=0.61301 hold_slack_ns=0.09985 power_mw=98.096 logic_clock_power_mw=23.891
   fdc-eco: setup_slack_ns=0.12801 hold_slack_ns=0.09985 power_mw=99.758 logic_clock_power_mw=24.193

The ECO rounds timed the base at 12.5 ns with sign-off's parasitics and
found it met in round 0 (+0.127 ns setup, +0.100 ns hold), so the ECO
revision is the base layout, 0 instances touched, and its frozen table
keeps the netlist form. The trial at 12.2 ns with a hold uncertainty of
0.18 ns repaired 17 setup and 144 hold ends in one round with 1.75% of the
instances touched and 0.70% growth, as in run 025.

=====================================  ===============  ===============
Figure                                 13.0 ns          12.5 ns
=====================================  ===============  ===============
Setup WNS, worst mode and corner       +0.613 ns        +0.128 ns
Hold WNS, worst mode and corner        +0.100 ns        +0.100 ns
TNS                                    0                0
Power, workload, typical corner        98.10 mW         99.76 mW
Logic and clock                        23.89 mW         24.19 mW
Static IR drop, worst rail             0.70%            0.71%
Cell area                              475,860 um2      475,860 um2
Worst enable slack of a gate copy      +2.549 ns        +2.064 ns
=====================================  ===============  ===============

The worst setup path at 13.0 ns runs from ``u_combiner.state_init`` to a
tracker lane's product register (+0.613 ns), and the worst hold path at
the fast corner from ``u_fft_seq.fft_wr_addr[29]`` to a loader scan input
(+0.100 ns). The mutant draw caught 29 of 30 and 16 of 20 in control
logic; coverage is 98.96% of lines.

The own checks passed, each with its bad input failing: scan shift
through all eight chains, control outputs known after reset, clock-tree
slew, latency and skew at every corner (slow corner: mean latency
4.070 ns, skew 0.377 ns, port registers within 0.104 ns; fast corner:
skew 0.145 ns against 0.15 ns), the floorplan, scan and spare check
(468 spares in 39 clusters, placed utilization 45.1%), the equivalence of
the routed netlist, the synchronizers, the reset trees, the area growth
and the power breakdown, the ECO check and its equivalence, and the
hand-off views of both revisions. Both revisions' SPEFs gave sign-off's slack at
the 100 worst ends of each mode and corner within 0.000 ns.

The enable slack of every gate copy (``make gate-enable-slack``) and the
clock-gate inventory (``make clock-inventory``) were run on the same
layout after the run; both joined ``make signoff``'s own checks in the
next commit. The inventory passes with every register on the free core
clock under a listed reason; the gated layout measures 23.891 mW against
28.450 mW of run 024.
