.. ===========================================================================
.. integration.rst : notes for chip integration of the FDC block
.. ===========================================================================

=========================
FDC integration notes
=========================

1 Block
=======

The FDC block is one hardened, flat macro named ``fdc`` in sky130hd. It
holds eight sky130_sram_2kbyte_1rw1r_32x512_8 macros and about 38,500
standard cells. Its outline, pin edges and grid are given in the FDC
specification (sections 13 and 14), and its ports in the FDC interface.

2 Neighbours and pins
=====================

The block sits between the digital front end (south) and the demodulator
(north). Each stream has its pins on its neighbour's edge, so the chip's
wires to them stay short. The status flags are on the east edge, and the
clocks, resets and scan ports on the west edge. Signal pins are on met2 or
met3 (the layers the placer chooses for the edge), and no chip wire should
cross the block below met5.

3 Supplies
==========

The block has one supply pair, ``VPWR`` and ``VGND``, at 1.8 V nominal. The
supply pins are the west and east ends of the horizontal met5 straps, and
the chip's grid must join them there. The block's own static drop was
estimated with sources at those ends only. Because the drops of the chip
grid and the block add, the chip grid must keep its own drop to the
block's pins within the share of the 3% limit that the block leaves (see
the run records for the block's figure).

4 Clocks and resets
===================

``clk_core`` and ``clk_fe`` are asynchronous. The chip must deliver
``clk_core`` at 13.0 ns for the base revision or 12.5 ns for the ECO
revision, and ``clk_fe`` at 31.25 ns. Each reset must be held for at least
125 ns and may be asserted at any time. The block synchronizes the release
of each reset itself. A front-end reset alone leaves the core processing
and the output running, and a core reset alone empties the FIFO write side
(FDC interface, section 5).

5 Timing at the boundary
========================

The port budgets are those of the specification: 12 ns input delay on the
front-end stream against ``clk_fe``, 45% of the core period on
``dm_ready`` and 40% on every ``clk_core`` output. They count from the mean
arrival of the clock at the block's registers, so the chip's clock tree to
the block and to its neighbours must be balanced to that mean arrival.
Figures that depend on the SRAM macros rest on their typical-only timing
view, derated by 10%, and are estimates.

6 Test
======

The block has eight scan chains: chains 0 to 6 on ``clk_core`` and chain 7
on ``clk_fe``, shifted at 25 MHz with ``scan_en`` and ``scan_mode`` high.
In ``scan_mode`` the reset synchronizers pass the reset ports straight
through, and ``scan_en`` forces every clock gate open. The SRAM macros are
not covered by scan and need the chip's own memory test.

7 Hand-off views
================

The hand-off views are built by the Makefile from the routed database:
GDS, LEF, Liberty for each corner, the netlist, SPEF for each corner and
the SDC of each mode. The flow keeps the routed database of each revision,
so that a later ECO starts from it.
