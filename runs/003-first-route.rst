.. ===========================================================================
.. 003-first-route.rst : first routed block
.. ===========================================================================

===========================
Run 003: first routed block
===========================

The tree of run 002b was routed by the routing stage of that time:
global routing on met1 to met4, repair on the global routes, antenna
repair, detailed routing, fill and extraction.

1 Results
=========

The router's figures for run 003 are listed below. Timing is the
router's own, with the platform's extraction rules, at the slow corner
(setup) and the fast corner (hold).

===============================  ==========================================
Item                             Run 003
===============================  ==========================================
Global routing overflow          none (the run stops on overflow)
Detailed routing violations      2009, 1016, 570, 225, 117, then 0 after the
                                 fifth iteration, 10 s of wall time
Antenna repair, global routes    163 nets: 27 diodes, 13 repeaters
Antenna repair, detailed routes  498 nets: 495 metal bridges, 27 diodes
Antenna violations left          0
Hold buffers at global route     449 (79 endpoints under the 0.10 ns margin)
Setup WNS, slow corner           +1.320 ns
Hold WNS, fast corner            +0.117 ns
Utilization after repair         48.0 %
===============================  ==========================================

The channels' mouths did not overflow, so no soft blockage was needed.
Most of the routing lies in the central channel and in the two middle
gaps, which carry the bank crossbar between the butterfly units and the
bank write registers in the north strip.

2 Own checks on this layout
===========================

The scan shift simulation, the four-state reset run and the clock slew
check were first run here and passed (worst clock pin slew 0.185 ns at
the slow corner against the SDC's 0.30 ns). Their bad inputs failed as
they must. The slew figure was later found to be timed on pin loads
alone, because the check did not read its extraction back (run 006).

The floorplan check reported a ``scan_en`` net with 402 loads on the
routed DEF. It reads every bracketed pair of a net as a connection, so
the routing points of a routed DEF were counted as loads. The check is
now given a copy of the routed DEF with the wiring taken out, and then
passes.
