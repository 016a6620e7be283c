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

``make handoff`` builds the views of the block from its routed database
into ``build/fdc/handoff``, and ``make handoff-check`` checks them. A view
is rebuilt when the hash of its inputs changes. The flow keeps the routed
database of each revision, so that a later ECO starts from it.

The views are listed in the following table.

=========================  ====================================================
File                       Content
=========================  ====================================================
``fdc.gds``                Layout, merged with the cell and SRAM layouts
``fdc.lef``                Abstract with pins, obstructions and supply pins
``fdc_ss_100C_1v60.lib``   Timing model at the slow corner
``fdc_tt_025C_1v80.lib``   Timing model at the typical corner
``fdc_ff_n40C_1v95.lib``   Timing model at the fast corner
``fdc.v``                  Final netlist without supply pins, fill or taps
``fdc_pg.v``               Final netlist with supply pins and taps
``fdc_ss_100C_1v60.spef``  Parasitics with maximum RC
``fdc_tt_025C_1v80.spef``  Parasitics with nominal RC
``fdc_ff_n40C_1v95.spef``  Parasitics with minimum RC
``fdc_func.sdc``           Constraints of the functional mode
``fdc_shift.sdc``          Constraints of the scan shift mode
=========================  ====================================================

The abstract closes li1 and met1 to met4 over the whole block. Each
signal pin is cut out of that cover by one minimum spacing, so a chip wire
reaches it only from outside the block. On met5 the straps are
obstructions except for their last 10 um at the west and east edges, which
are the ``VPWR`` and ``VGND`` pins of section 3. The gaps between the
straps are free for chip wires on met5.

Each SPEF is extracted from the routed layout with the PDK's RC rules for
its corner. Fill cells hold no devices and are left out of both netlists.

Each timing model is written in a session with only its own corner
loaded, from that corner's SPEF, in the functional mode at the 13.0 ns
core period. Its constraints are the block's own without
``set_driving_cell``, because the model would otherwise count the input
driver into every arc. ``scan_en`` and ``scan_mode`` have pins but no
arcs, because the functional mode holds them low, while ``scan_in`` and
``scan_out`` keep theirs. The model leaves out exceptions with
``-through`` or ``-to``, which in this block all lie between its own
registers.

The mode constraints are the block's SDC as read in each mode, written
out flat with the slow corner and its parasitics loaded. Port delays are
written against a register clock pin (``-reference_pin``), so they count
from the clock arrival inside the block, as section 5 requires.

The SRAM macros have a typical-only timing view, which every corner takes
with the 10% derate of section 5. Every figure of the models, and every
path in the constraints, that passes through an SRAM is therefore an
estimate, at the fast and slow corners in particular.

``make handoff-check`` fails if a view is missing or empty, if the
abstract's pins differ from the ports of either netlist, or if a timing
model lacks a pin for a port. ``make handoff-check-bad`` runs it on an
abstract without ``dm_valid``, a slow model without ``st_overrun`` and an
empty SPEF, and fails unless each of them is caught. The check compares no
timing, no obstructions and no layout, and the GDS and the abstract are
not compared with each other.
