.. ===========================================================================
.. integration.rst : notes for chip integration of the FDC block
.. ===========================================================================

=========================
FDC integration notes
=========================

1 Block
=======

The FDC block is one hardened, flat macro named ``fdc`` in sky130hd. It
holds eight sky130_sram_2kbyte_1rw1r_32x512_8 macros and the standard cells
of the combiner. Two revisions are handed over. The base revision runs
``clk_core`` at 13.0 ns. The ECO revision is made from the base's routed
database by timing ECO and runs ``clk_core`` at 12.5 ns. Both have the same
layout (section 9). The ports and their behaviour are given in the FDC
interface, and the floorplan, power grid and clock tree in the FDC
specification (sections 13 and 14).

The figures in these notes are those of the release 1.0 layout at the
frozen outline, on which the base revision was signed off in run 012 and
the ECO revision in run 013, unless a paragraph names release 1.1. Release
1.1 keeps the outline, pins, power grid and clock tree plan; its sign-off
figures (run 017) are given in the README and the release 1.1 notes. A comment beside each table names the file that its
figures were read from. The main figures of the block are listed below,
with the power of the testbench's workload at the typical corner.

.. figure-source: build/fdc/route/fdc.def
.. figure-source: build/fdc/handoff/fdc.v
.. figure-source: build/fdc/handoff/fdc_pg.v
.. figure-source: build/signoff/fdc/ (run 012) report.json
.. figure-source: build/signoff/fdc-eco/ (run 013) report.json

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
Die                                         4,333.2 x 1,460.6 um (6.329 mm2)
Core                                        4,313.0 x 1,438.9 um (6.206 mm2)
Instances without fill and taps             50,664
Tap cells                                   50,452
Memory macros                               8
Signal pins                                 159
Supply pins                                 ``VPWR`` and ``VGND``, 32 each
Power at 13.0 ns (run 012)                  103.5 mW, 74.2 mW of it in the macros
Power at 12.5 ns (run 013)                  105.4 mW, 75.6 mW of it in the macros
==========================================  ==================================

2 Pins
======

The block sits between the digital front end (south) and the demodulator
(north). Each stream has its pins on its neighbour's edge, so the chip's
wires to them stay short. The status flags are on the east edge, and the
clocks, resets and scan ports on the west edge. The signal pins are listed
below, with their spans as pin centres measured from the block's lower left
corner.

.. figure-source: build/fdc/route/fdc.def

=====  =====  =================================================  ====  ======================
Edge   Layer  Ports                                              Pins  Span, um
=====  =====  =================================================  ====  ======================
North  met2   ``dm_data[31:0]``, ``dm_valid``, ``dm_last``,      35    x 1,834.71 to 2,498.03
              ``dm_ready``
South  met2   ``fe_data[96:0]``, ``fe_valid``                    98    x 582.13 to 2,083.57
East   met3   ``st_block_drop``, ``st_cfg_error``,               4     y 606.90 to 853.74
              ``st_fifo_overflow``, ``st_overrun``
West   met3   ``clk_core``, ``rst_core_n``, ``clk_fe``,          6     y 573.58 to 648.38
              ``rst_fe_n``, ``scan_en``, ``scan_mode``
West   met3   ``scan_in[7:0]``                                   8     y 663.34 to 768.06
West   met3   ``scan_out[7:0]``                                  8     y 783.02 to 887.74
=====  =====  =================================================  ====  ======================

Met2 pins are 0.14 x 0.49 um and met3 pins 0.80 x 0.30 um, each on the die
edge. The abstract closes li1 and met1 to met4 over the whole block but for
one minimum spacing round each signal pin, so a chip wire reaches a pin
from outside the block only. On met5 only the straps of section 3 are
obstructions, and the gaps between them are free for chip wires. The GDS
holds every pin shape on the drawing datatype as well as on the pin
datatype, so the chip's wires connect to it.

3 Supplies
==========

The block has one supply pair, ``VPWR`` and ``VGND``, at 1.8 V nominal.
Horizontal met5 straps run the full length of the block, and the last
10 um of each strap at the west and east edges, over the strap's full
width, are the supply pins. The chip's grid must join every strap at both
ends, because the block's drop is computed with the supply fed there only.
The straps are listed below.

.. figure-source: build/fdc/route/fdc.def

=================  =====  ==========================  =====  =============
Region             Net    Strap centres, y in um      Width  Pitch per net
=================  =====  ==========================  =====  =============
South macro row    VPWR   35.88 to 435.88             5 um   100 um
South macro row    VGND   85.88 to 485.88             5 um   100 um
Central channel    VPWR   578.64 to 828.64            10 um  50 um
Central channel    VGND   603.64 to 853.64            10 um  50 um
North macro row    VPWR   919.88 to 1,319.88          5 um   100 um
North macro row    VGND   969.88 to 1,369.88          5 um   100 um
=================  =====  ==========================  =====  =============

Sign-off's static analysis takes the power of the workload at the typical
corner and feeds each net at the strap ends only. Its worst drops are
listed below.

.. figure-source: build/signoff/fdc/ (run 012) ir/VPWR.log
.. figure-source: build/signoff/fdc/ (run 012) ir/VGND.log
.. figure-source: build/signoff/fdc-eco/ (run 013) ir/VPWR.log
.. figure-source: build/signoff/fdc-eco/ (run 013) ir/VGND.log

========================  ==========  ==================  ==================
Revision                  Power       ``VPWR`` drop       ``VGND`` drop
========================  ==========  ==================  ==================
Base, 13.0 ns (run 012)   103.5 mW    12.8 mV (0.71%)     12.7 mV (0.70%)
ECO, 12.5 ns (run 013)    105.4 mW    13.0 mV (0.72%)     12.9 mV (0.72%)
========================  ==========  ==================  ==================

The drops of the block and of the chip's grid add, so the chip's grid must
keep its own drop to the block's supply pins within 2.28% of 1.8 V
(41.0 mV) for the 3% limit of each rail to hold with either revision.

The current that enters at each feed in run 012 is listed below, read as
the current in the first met5 segment inside each pin end. The feeds carry
56.5 mA on ``VPWR`` and 57.5 mA on ``VGND`` in all, against 57.5 mA for
103.5 mW at 1.8 V. The 1.0 mA that the ``VPWR`` feeds fall short of was
not traced.

.. figure-source: build/signoff/fdc/ (run 012) ir/VPWR.current.csv
.. figure-source: build/signoff/fdc/ (run 012) ir/VGND.current.csv

=====  ==============  ============  ============
Net    Strap y, um     West, mA      East, mA
=====  ==============  ============  ============
VPWR   35.88           1.56          1.38
VPWR   135.88          1.67          1.52
VPWR   235.88          1.73          1.62
VPWR   335.88          1.74          1.65
VPWR   435.88          1.62          1.56
VPWR   578.64          2.09          1.84
VPWR   628.64          1.81          1.66
VPWR   678.64          1.73          1.60
VPWR   728.64          1.73          1.60
VPWR   778.64          1.80          1.67
VPWR   828.64          2.02          1.85
VPWR   919.88          1.44          1.41
VPWR   1,019.88        1.77          1.76
VPWR   1,119.88        1.98          1.97
VPWR   1,219.88        2.06          2.05
VPWR   1,319.88        2.28          2.30
VGND   85.88           1.87          1.65
VGND   185.88          1.81          1.64
VGND   285.88          1.80          1.68
VGND   385.88          1.70          1.63
VGND   485.88          1.47          1.43
VGND   603.64          2.03          2.01
VGND   653.64          1.78          1.79
VGND   703.64          1.70          1.73
VGND   753.64          1.71          1.74
VGND   803.64          1.81          1.83
VGND   853.64          2.08          2.10
VGND   969.88          1.55          1.55
VGND   1,069.88        1.81          1.80
VGND   1,169.88        1.94          1.91
VGND   1,269.88        1.96          1.92
VGND   1,369.88        2.04          2.00
=====  ==============  ============  ============

4 Clocks
========

``clk_core`` and ``clk_fe`` are asynchronous. The chip must deliver
``clk_core`` at 13.0 ns for the base revision or 12.5 ns for the ECO
revision, and ``clk_fe`` at 31.25 ns. In scan shift both run at 40 ns.
Each clock enters at its west pin and reaches the registers through the
block's own tree. The ``clk_core`` tree has a placed trunk along the
central channel to the middle gap, where it splits into three columns,
nine rows and 27 tap roots with local trees below them. ``clk_fe`` has a
trunk to one root under the input buffers.

The insertion delay of each clock at each corner is listed below, from
sign-off's timing in run 012. It is the arrival at the registers' clock
pins, midway between early and late with the 5% derate. The mean is the
latency that the chip must balance. Port budgets count from it (section 6),
so the chip must clock the neighbours' port registers at the block pin's
clock arrival plus this mean at the same corner. The figures are the same
in both modes, and in both revisions, whose clock trees are equal.

.. figure-source: build/signoff/fdc/ (run 012) timing/func/ss_100C_1v60/sta.tsv
.. figure-source: build/signoff/fdc/ (run 012) timing/func/tt_025C_1v80/sta.tsv
.. figure-source: build/signoff/fdc/ (run 012) timing/func/ff_n40C_1v95/sta.tsv

============  ==============  ==========  ==================  =========
Clock         Corner          Mean, ns    Range, ns           Registers
============  ==============  ==========  ==================  =========
``clk_core``  ss, 1.60 V      3.674       3.561 to 3.814      6,266
``clk_core``  tt, 1.80 V      2.076       2.016 to 2.165      6,266
``clk_core``  ff, 1.95 V      1.389       1.349 to 1.452      6,266
``clk_fe``    ss, 1.60 V      2.391       2.382 to 2.404      797
``clk_fe``    tt, 1.80 V      1.359       1.353 to 1.367      797
``clk_fe``    ff, 1.95 V      0.922       0.918 to 0.927      797
============  ==============  ==========  ==================  =========

The project's clock check measures the same trees on the run 012 layout
against the targets of the FDC specification (section 14), and all are
met. It takes the late arrival with the 5% derate and counts the 16 macro
clock pins as sinks of ``clk_core``, so its means are about 5% above
sign-off's. Its port registers are those that a port reaches in one stage
of logic, 62 of ``clk_core`` and 789 of ``clk_fe``. Its figures are listed
below.

.. figure-source: build/fdc/check/clock_slew_ss_100C_1v60.rpt
.. figure-source: build/fdc/check/clock_slew_tt_025C_1v80.rpt
.. figure-source: build/fdc/check/clock_slew_ff_n40C_1v95.rpt

============  ==============  ==========  ==========  ========================
Clock         Corner          Mean, ns    Skew, ns    Port registers, ns
============  ==============  ==========  ==========  ========================
``clk_core``  ss, 1.60 V      3.854       0.266       within 0.104 of the mean
``clk_core``  tt, 1.80 V      2.174       0.156       within 0.069 of the mean
``clk_core``  ff, 1.95 V      1.452       0.108       within 0.055 of the mean
``clk_fe``    ss, 1.60 V      2.508       0.022       within 0.013 of the mean
``clk_fe``    tt, 1.80 V      1.423       0.014       within 0.008 of the mean
``clk_fe``    ff, 1.95 V      0.964       0.009       within 0.005 of the mean
============  ==============  ==========  ==========  ========================

The timing models carry the same trees without derate, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin.

5 Resets
========

``rst_core_n`` and ``rst_fe_n`` are active low. Each is asserted
asynchronously and released inside the block by a reset synchronizer in
each clock that it clears. Each must be held for at least 125 ns (FDC
specification, section 2.2), and either may be asserted at any time and
alone. A front-end reset alone leaves the core processing and the output
running, and a core reset alone empties the FIFO write side (FDC interface,
section 5).

The reset pins carry no input delay. The block bounds the path from each
reset pin to its synchronizers by 10.0 ns and checks no hold on it, so the
chip must only deliver a clean level. In scan mode the reset pins reach the
registers straight, past the synchronizers, and the tester must hold them
steady during shift.

6 Port timing
=============

The port budgets are those of the FDC specification (section 15). Input and
output delays count from the mean clock arrival at the block's registers
(section 4). The hand-off SDC writes them against one register clock pin
for each clock (``-reference_pin``), chosen at the slow corner, which lies
within 0.016 ns of the mean of section 4 at every corner. Inputs are timed
with a sky130_fd_sc_hd__buf_2 as driver and outputs with a 20 fF load.

The budgets and the block's worst slack on each interface are listed below.
Setup slack is at the slow corner and hold slack at the fast corner, in the
functional mode except for the scan ports, which are timed in shift. The
figures are sign-off's, of run 012 for the base revision and of run 013
for the ECO revision. Hold slack is equal in both.

.. figure-source: build/signoff/fdc/ (run 012) timing/func/ss_100C_1v60/sta.tsv
.. figure-source: build/signoff/fdc/ (run 012) timing/func/ff_n40C_1v95/sta.tsv
.. figure-source: build/signoff/fdc/ (run 012) timing/shift/ss_100C_1v60/sta.tsv
.. figure-source: build/signoff/fdc/ (run 012) timing/shift/ff_n40C_1v95/sta.tsv
.. figure-source: build/signoff/fdc-eco/ (run 013) timing/func/ss_100C_1v60/sta.tsv
.. figure-source: build/signoff/fdc-eco/ (run 013) timing/func/ff_n40C_1v95/sta.tsv

==============================================  ============  ===================  =====================  ========
Ports                                           Clock         Budget outside       Setup, base / ECO, ns  Hold, ns
==============================================  ============  ===================  =====================  ========
``fe_valid``, ``fe_data``                       ``clk_fe``    input, 0 to 12 ns    +13.994 / +13.994      +0.093
``dm_ready``                                    ``clk_core``  input, 0 to 45%      +1.438 / +1.178        +0.328
``dm_valid``, ``dm_data``, ``dm_last``          ``clk_core``  output, 0 to 40%     +3.943 / +3.658        +0.496
``st_*``                                        ``clk_core``  output, 0 to 40%     +4.408 / +4.123        +0.690
``scan_in``, ``scan_out``                       both          0 to 40% of 40 ns    +19.672 / +19.672      +0.219
==============================================  ============  ===================  =====================  ========

Of ``clk_core``'s period, 45% is 5.85 ns at 13.0 ns and 5.625 ns at
12.5 ns, and 40% is 5.2 ns and 5.0 ns.

7 Test
======

The block has eight scan chains, stitched by location after placement and
shifted at 25 MHz with ``scan_en`` and ``scan_mode`` high. In scan mode the
reset synchronizers pass the reset pins through, and ``scan_en`` forces
every clock gate open. The chains are listed below.

.. figure-source: build/fdc/place/scan_chains.rpt

=======  ============  =====  =================  ==================
Chain    Clock         Flops  Input              Output
=======  ============  =====  =================  ==================
0 to 5   ``clk_core``  895    ``scan_in[0:5]``   ``scan_out[0:5]``
6        ``clk_core``  896    ``scan_in[6]``     ``scan_out[6]``
7        ``clk_fe``    797    ``scan_in[7]``     ``scan_out[7]``
=======  ============  =====  =================  ==================

A full load takes 896 shift cycles, 35.84 us at 25 MHz. The SRAM macros are
not covered by scan and need the chip's own memory test.

8 Memory macros
===============

The eight macros have a typical-only timing view (1.8 V, 25 C), which every
corner of the block's timing takes with a 10% derate (FDC specification,
section 15). Every figure of the block that rests on a path through a macro
is therefore an estimate. No port path passes through a macro. A one-off timing
session on the run 012 layout with sign-off's parasitics (not one of the
make targets), at the slow corner in both modes, found no path from an input pin to a macro pin and
none from a macro to an output pin, while it found the register paths into
the macros. The port arcs of the timing models therefore do not rest on
the typical view.


9 Revisions
===========

The ECO revision's layout is the base's own. The first ECO round timed the
base layout at 12.5 ns with sign-off's parasitics of run 012 (setup
+0.592 ns, hold +0.090 ns) and changed nothing, so the ECO revision's
routed DEF and database are copies of the base's. The two sets of views are
compared below.

.. figure-source: build/fdc_eco/eco/eco_rounds.rpt
.. figure-source: build/fdc/handoff
.. figure-source: build/fdc_eco/handoff

============================================  ===============================  ===============================================
View                                          Base revision                    ECO revision
============================================  ===============================  ===============================================
DEF and database                              run 012 layout                   equal to the base's
GDS                                           run 012 layout                   equal but for the dates in its record headers
Abstract, netlists, SPEF                      run 012 layout                   equal to the base's
Functional SDC                                ``clk_core`` 13.0 ns             12.5 ns, its setup uncertainty and port budgets
Functional timing models                      ``clk_core`` 13.0 ns             equal but for the minimum period of ``clk_core``
Shift SDC and timing models                   40 ns                            equal to the base's
Sign-off                                      passed (run 012)                 passed (run 013)
============================================  ===============================  ===============================================

The functional SDCs differ only in the ``clk_core`` period, its setup
uncertainty (0.390 and 0.375 ns) and the port budgets that are shares of
the period. The functional timing models differ in the minimum period of
``clk_core`` (12.087 and 12.072 ns at the slow corner), which carries that
uncertainty, and in one rounded digit of a pulse width table. The chip
takes the SDC and timing models of the revision that it builds. The
abstract, netlists and parasitics serve both.

9.1 Release 1.2 stepping
------------------------

Release 1.2 is a metal-only stepping of the release 1.1 die: the base
layers (every cell, its place and the fill), the pins, the outline and
the clock tree are 1.1's, and the masks that differ are mcon, met1, via,
met2, via2 and met3 (FDC release 1.2 notes, section 3). Both speed grades
ship from the stepping's one layout. Its views stand in
``build/fdc_metal/handoff`` (13.0 ns) and ``build/fdc_metal_eco/handoff``
(12.5 ns), and differ from each other as the two revisions' views above
do. The chip keeps the block's pins and abstract, which are 1.1's. The
host sees two changes: a configuration packet whose a is 0 is dropped
and sets ``st_cfg_error``, and q resets to 0x160 (FDC specification,
sections 10.1 and 10.2).

The stepping's views passed the hand-off checks at both speed grades
(run 022). Their SPEFs give sign-off's slack at the 100 worst setup and
hold ends of each mode and corner within 0.000 ns, with a total
capacitance of 495.6, 459.1 and 408.0 pF at the slow, typical and fast
corners (495.3, 458.8 and 407.8 pF in release 1.1).

9.2 Release 2.0
---------------

Release 2.0 is a new layout of the same outline, pins, pin order, power
grid, macro placement and clock tree plan, with clock gates in the RTL
(FDC release 2.0 notes). The host sees the two changes of release 1.2. The
chip takes the 2.0 views of both revisions, which stand in
``build/fdc/handoff`` and ``build/fdc_eco/handoff``: the abstract keeps
the pins, the timing models and netlists are new. The ECO revision's
layout is again the base's own (run 026). Both passed the hand-off
checks: every SPEF gives sign-off's slack at the 100 worst setup and hold
ends of each mode and corner within 0.000 ns, with a total capacitance of
488.7, 452.1 and 403.5 pF at the slow, typical and fast corners, and the
models' clock-to-output figures lie within 0.03 ns of the SPEF timing.

9.3 Release 3.0
---------------

Release 3.0 is one new layout on release 2.0's outline, pins, pin order,
ports, power grid and macro placement, closed at 10.0 ns and handed off at
three clocks of ``clk_core``: 13.0 ns (``build/fdc/handoff``), 12.5 ns
after the ECO rounds (``build/fdc_eco/handoff``) and 10.0 ns
(``build/fdc/fast/handoff``). The three sets share the GDS, LEF abstract,
netlists and SPEFs of the one layout. Their SDC and timing models differ in
the period, its 3% setup uncertainty and the port budgets that are shares
of it. Of the 10.0 ns period, 45% is 4.5 ns and 40% is 4.0 ns. Every set
bounds the crossings and the reset inputs by 10.0 ns. The 10.0 ns grade
also needs the demodulator to take the faster output stream: a block
takes the same 4,096 core cycles at every clock, 40.96 us at 10.0 ns.

The views of the current revision come from the layout of run 041,
which mends four faults of release 3.0's RTL on the same footprint
(FDC release 3.0 notes, section 8); release 3.0's own views (release run
037) keep those faults. The block's worst port slack of the 10.0 ns and
13.0 ns sets in run 041 is given in the table below, with setup at the
slow corner and hold at the fast corner of the 13.0 ns set, in the
functional mode. The table is written from sign-off's timing tables by
``make port-table PORT_TABLE_RUN=041``.

.. include:: port_slack.inc

Sign-off's timing table lists only the worst path into each endpoint, so
an input's figure is its worst over the endpoints whose worst path it
starts. A path from that input to any other endpoint is not listed and
can have less slack. No setup path from ``fe_data`` is listed, so the
setup figures of the first row are those of ``fe_valid``. The output
figures have no such gap, because each output is an endpoint.

The output stage now takes ``dm_ready`` into registers through one gate
(a skid buffer), with the handshake of the FDC interface unchanged. The
10.0 ns grade is signed off with the two others (run 041; release run 037
for release 3.0).

9.4 Release 4.0: square derivative
----------------------------------

The derivative ``fdc-sq`` is the base layout's netlist on a square outline
for a host chip whose slot for the block is square, handed off at 10.0 ns
under ``build/fdc_sq/handoff`` with the same set of views as the other
revisions (section 10). It is not signed off yet: its cell area is over
its own bound (README, section 5), so its views are for floorplanning
the host chip, not for tape-out. Its die is 2,516.2 x 2,518.7 um (6.338 mm2). The
pins keep their edges and order, on new spans, which are listed below as
pin centres from the block's lower left corner (routed layout of run
039).

.. figure-source: build/fdc_sq/route/fdc.def (run 039)

=====  =====  =================================================  ====  ======================
Edge   Layer  Ports                                              Pins  Span, um
=====  =====  =================================================  ====  ======================
North  met2   ``dm_data[31:0]``, ``dm_valid``, ``dm_last``,      35    x 926.21 to 1,589.53
              ``dm_ready``
South  met2   ``fe_data[96:0]``, ``fe_valid``                    98    x 507.15 to 2,008.59
East   met3   ``st_block_drop``, ``st_cfg_error``,               4     y 1,203.94 to 1,279.42
              ``st_fifo_overflow``, ``st_overrun``
West   met3   ``clk_core``, ``rst_core_n``, ``clk_fe``,          6     y 1,193.74 to 1,216.86
              ``rst_fe_n``, ``scan_en``, ``scan_mode``
West   met3   ``scan_in[7:0]``                                   8     y 1,221.62 to 1,253.58
West   met3   ``scan_out[7:0]``                                  8     y 1,257.66 to 1,289.62
=====  =====  =================================================  ====  ======================

The supplies enter at the west and east ends of the met5 straps, as in
section 3, over a width of 2,516 um instead of 4,333 um. The worst port
slack of the derivative in its sign-off run is given in the table below,
setup at the slow corner and hold at the fast corner, in the functional
mode. The table is written by ``make sq-port-table PORT_TABLE_RUN=040``
from sign-off's timing tables, and the note on inputs below the 3.0 table
applies to it too.

.. include:: port_slack_sq.inc

10 Hand-off views
=================

``make handoff`` builds the views of both revisions from their routed
databases, the base's into ``build/fdc/handoff`` and the ECO revision's
into ``build/fdc_eco/handoff``. A view is made again when the hash of its
inputs changes. Each folder holds the files listed below, where CORNER is
one of ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

==============================  ====================================================
File                            Content
==============================  ====================================================
``fdc.gds``                     layout of the revision, merged with the cell and SRAM layouts
``fdc.def``, ``fdc.odb``        routed layout of the revision
``fdc.lef``                     abstract with pins, obstructions and supply pins
``fdc_func_CORNER.lib``         timing model of the functional mode
``fdc_shift_CORNER.lib``        timing model of the scan shift mode
``fdc.v``                       routed netlist without supply pins, fill or taps
``fdc_pg.v``                    routed netlist with supply pins and taps
``fdc_CORNER.spef``             parasitics, with maximum, nominal and minimum RC
``fdc_func.sdc``                constraints of the functional mode
``fdc_shift.sdc``               constraints of the scan shift mode
==============================  ====================================================

Each timing model is written in a session with one corner and one mode
loaded, from that corner's parasitics. Its constraints are the block's own
without ``set_driving_cell``, taken out at run time, because the model
would otherwise count the input driver into every arc. The models hold no
on-chip variation derate, so the chip's timing must derate the block's
cell as it derates every other cell. The models leave out exceptions with
``-through`` or ``-to``, which in this block all lie between its own
registers. ``scan_en`` and ``scan_mode`` have pins but no arcs, because
each mode holds them constant.

The mode constraints are the block's SDC read with the mode and the
revision's core period set, with the slow corner and its parasitics
loaded, and written out whole. They hold SDC commands only and read
without the sign-off tools.

Each SPEF is extracted as sign-off extracts it, by openroad's extractor on
the routed DEF, with the PDK's RC rules of its corner (model 0) and the
kit's resistance for each cut. In release 1.1 its total capacitance is
495.3, 458.8 and 407.8 pF at the slow, typical and fast corners (run 017),
and timed as sign-off times the block it gives sign-off's slack at the
100 worst setup and hold ends of each mode to 0.000 ns. The router's own
extractor, which wrote the release 1.0 SPEFs, reads 3 to 6% more
(531.6, 480.2 and 425.5 pF against sign-off's 500.0, 463.7 and 413.5 pF
in run 012).

.. figure-source: build/fdc/handoff/work/check.log
.. figure-source: build/fdc_eco/handoff/work/check.log
.. figure-source: build/signoff/fdc/ (run 012) report.json

``make handoff-check`` reads every view of both revisions back. It compares
the copies with the revision's own files, the GDS outline and pin shapes,
and the abstract's pins (name, direction, layer and location) and
obstructions with the DEF. It compares the netlists' ports and instances
with the DEF's pins and components, and the SPEF nets with the DEF's routed
nets. It reads each SDC in a fresh openroad session with the routed
netlist, and fails on any command outside SDC and on any warning while
reading. It times each SPEF in both modes as sign-off times the block
(sign-off's libraries, SDC and settings) and holds it to sign-off's slack
within 0.05 ns at the 100 worst setup and hold ends. Each timing model's pins and arcs are compared with the timing of
the netlist, the corner's SPEF and the mode's SDC in an openroad session of
the check's own, and its clock-to-output at the SDC's load must agree with
that timing within 0.05 ns. On the run 012 layout every check passed for
both revisions. The largest difference is at the early rise of
``dm_data[12]`` in both revisions and both modes, where the model is
0.028 ns below that timing at the slow corner, 0.015 ns at the typical and
0.009 ns at the fast.

``make handoff-check-bad`` runs the check on bad views of the base
revision and fails unless each fault is reported. Every fault below was
reported on the views of the run 012 layout.

=============  ==============================================================
View           Faults
=============  ==============================================================
Abstract       a pin left out, a pin on another layer
Abstract       met1 and the met5 straps left open
DEF            one component moved, so no copy of the revision's
GDS            the met2 pin shapes of the top cell left out
Timing model   a setup arc and a clock tree delay left out
Timing model   one clock-to-output 1 ns late
Timing model   a pin renamed
Netlist        an instance left out, a port renamed
SDC            a file sourced, a port that does not exist, a 1 ns period
SPEF           slow parasitics that are the fast ones, a net left out
SPEF           an empty file
SPEF           every capacitance 5% up, so slack is off sign-off's
Sign-off       a report of another layout, a slack table cut short, a mode
               left out
=============  ==============================================================
