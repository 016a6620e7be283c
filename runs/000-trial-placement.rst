.. ===========================================================================
.. 000-trial-placement.rst : first placement of the full RTL
.. ===========================================================================

=====================================
Run 000: trial placement at 13.0 ns
=====================================

The full RTL at commit e7e4311 was synthesized at the slow corner and
placed on the designed floorplan by ``make ci`` in a clean checkout, with
three threads. Synthesis gave 39,012 cells (7,063 flops) and 387,992 um2 of
cell area, against the planned 38,000 cells. The floorplan script sized the
core for 46.0% utilization at a 2.97 aspect ratio (die 4,239.8 x 1,425.3
um), and placement with repair ended at 47.9% with scan flops and taps.

The worst setup paths, with ideal clocks, are listed below.

=============================================================  =========
Endpoint                                                       Slack (ns)
=============================================================  =========
``u_combiner.part_high[1][1][20]`` (product partial sum)       +0.74
``g_bfly[0].u_bfly.result_y[16]`` (butterfly post-adder)       +0.84
``u_fe_fifo.entry[4][95]`` (``clk_fe``)                         +13.30
=============================================================  =========

Decision: the RTL is pipelined well enough for 13.0 ns (WNS +0.742 ns,
TNS 0, against the accepted -0.65 ns at this stage), so the clock tree and
routing go ahead on it. NUM_BUTTERFLIES stays at 2: one unit would need
about 6,500 cycles per block against 5,120, and a third adds no throughput
while two already give 38,000 to 39,000 cells. The floorplan check, the
equivalence of the placed netlist with the RTL, and the early sign-off
(lock, constrained, exceptions, sdc, placement) passed in the same run.

Not checked in this run: hold (ideal clocks), routing, and timing in the
shift mode.
