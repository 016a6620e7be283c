.. ===========================================================================
.. release_notes_1_2.rst : FDC release 1.2, metal-only stepping
.. ===========================================================================

=====================
FDC release 1.2 notes
=====================

Release 1.2 is a metal-only stepping of the release 1.1 die. Two
functional changes are made on the spare cells that release 1.1 placed,
and in the metal and via layers below met4 alone, so that the 1.1 die's
base layers are reused. Both speed grades, 13.0 ns and 12.5 ns, ship from
the stepping's one layout. The released 1.1 RTL, model, testbench, cases
and scripts are kept unchanged, so that make rebuilds the 1.1 database.
The changes of the stepping stand as patches in ``eco/`` that make
applies to a copy. Both speed grades pass the sign-off command with its
release bars and an empty list of open items (run 023). Release 1.1
rebuilds from commit 2f5c071 and release 1.0 from commit 5bef912.

1 Changes
=========

The two changes and their reasons are listed below.

====  ======================================================  ============================================
No.   Change                                                  Reason
====  ======================================================  ============================================
C1    A configuration packet whose a is 0 is malformed: it    With a = 0 every estimate is zeroed at each
      is dropped whole and sets ``st_cfg_error``, like a      prediction (c = a^m = 0), so every block but
      packet whose a is above 32768. The valid range of a     the pilot blocks is combined with zero
      is 1 to 32768.                                          weights and sent as zeros. A host that
                                                              leaves the field unset sends exactly that.
C2    The reset value of q in the active configuration is     With q = 0 the predicted covariance never
      0x160 (0.0625) in place of 0x000. A configuration       grows, every pilot update shrinks it and the
      packet still sets q to any value, 0 included.           gain falls toward zero, so a tracker left in
                                                              its reset configuration stops following the
                                                              channel.
====  ======================================================  ============================================

Nothing else changes: ports, pins, budgets, schedule, throughput, scan
chains and the clock tree stay as released. The FDC specification gives
the new rules in sections 10.1 and 10.2.

The Kalman gain of one branch and bin at the reset configuration (period
16, a = 1.0, r = 1.0) is given below after 16, 64 and 256 pilot blocks,
from the reference model (``make stepping-gain``).

============  ========================  ========================
Pilot blocks  Gain, 1.1 (q = 0)         Gain, 1.2 (q = 0x160)
============  ========================  ========================
16            0x161 (0.0645)            0x1C8 (0.625)
64            0x11E (0.0151)            0x1C8 (0.625)
256           0x11E (0.0151)            0x1C8 (0.625)
============  ========================  ========================

With q = 0 the gain stops falling at 0.0151 only because P + r rounds to
r in the 10-bit float. With q = 0.0625 it settles at 0.625.

2 The patch
===========

2.1 RTL
-------

The patched RTL (``eco/rtl.patch``) adds ``word_a != 0`` to the parser's
payload check and stores q XOR 0x160 in ``u_parser.cfg_q``. Synthesis
keeps register polarity and equivalence pairs registers by name, so the
register keeps its name and its reset to 0 and is read through inverters
(``cfg_q_value = cfg_q ^ 10'h160``). In scan the register shifts the
stored value, q XOR 0x160.

A paired comparison of the 1.1 and the stepping's synthesized netlists
(``make stepping-cones``) finds the registers whose next state changed,
by name. They are the 46 that the patch names in
``eco/changed_registers.txt``: ``u_parser.state[0]``, ``state[1]`` and
``cfg_error`` (C1), ``u_parser.cfg_q[5]``, ``[6]`` and ``[8]``, the bits
of 0x160 (C2), and the 40 bits of ``u_coef.q_next``, which read those bits
through the inverters.

2.2 Logic on the spares
-----------------------

The patch (``eco/spares.tcl``) reconnects spare gates and pins of the
routed 1.1 database and changes nothing else.

* C1 takes the parser's a check at its single load, pin C of
  ``u_parser._0747_``. The check was a31oi(z01, z23, z4, ~a[15]), which is
  high when a exceeds 0x8000, with the zero test of a[14:0] in three nor4
  outputs. With a = 0 malformed as well, the pin takes z XOR a[15], made of
  a nand2, an inverter and a nor2 (z) and a mux2 (the XOR, from a[15] and
  the existing ~a[15]). The a31oi stays in place with its output unloaded.
* C2 puts an inverter ahead of D and one behind Q of ``cfg_q`` bits 5, 6
  and 8. The Q-side inverter drives the old Q net, so every functional
  load and the enable's feedback see q; the scan input that took the bit
  moves to the flop's own output, so that the chain shifts the stored
  value.

Each gate takes the nearest free spare of its kind to the pins that it
connects. An inverter may use a nand2 or nor2 with both inputs joined,
which counts 50 um farther, so that a cluster's inverters go first. The
spares used are listed below. Spare flops stay unused.

=======  ===========  ==========  ================  ===============
Cluster  Spare        Used as     Gate of           Distance (um)
=======  ===========  ==========  ================  ===============
25       nand2_2_0    nand2       C1 zero test      29.2
25       inv_2_0      inverter    C1 zero test      26.7
25       nor2_2_0     nor2        C1 zero test      11.9
25       mux2_2_0     mux2        C1 a check        27.8
26       inv_2_1      inverter    C2 bit 5, D       100.6
26       inv_2_0      inverter    C2 bit 5, Q       107.7
27       inv_2_0      inverter    C2 bit 6, D       120.0
27       inv_2_1      inverter    C2 bit 6, Q       46.5
26       nor2_2_1     inverter    C2 bit 8, D       131.0
26       nor2_2_0     inverter    C2 bit 8, Q       135.0
=======  ===========  ==========  ================  ===============

Ten of the 396 spares are used: 5 inv_2, 3 nor2_2, 1 nand2_2 and 1
mux2_2. Left for a later stepping are 61 inv_2, 65 nand2_2, 63 nor2_2,
33 a21oi_2, 33 a22o_2, 32 mux2_2, 66 sdfxtp_1 and the 33 tie cells.
Clusters 26 and 27 have no inverter left, and cluster 26 has no nor2 left.

2.3 Routing
-----------

The 27 nets that gained or lost a pin (listed by ``eco/spares.tcl``) are
routed again by a scripted stage on the routed 1.1 database
(``eco/route.tcl``). Their old wiring is removed. Every other signal net
is held as a special net with its own shapes, the changed nets are routed
with met3 as the top layer and antennas are repaired by layer changes
only, and the held nets then get their wiring back. The stage adds,
moves and removes no cell (no diode, no fill, no detailed placement) and
stops unless the detailed route, the antenna check and the check for
opens are clean. A comparison of the output DEF with its input then
holds every instance, pin, supply wire and unchanged net byte-equal.

The stage took 6 s of routing with four threads. The new wiring is given
below by layer, from the stage's report (run 022).

===========  ===============  ===============
Layer        Old wiring (um)  New wiring (um)
===========  ===============  ===============
met1         397.2            1,465.2
met2         187.3            334.0
met3         746.5            929.1
met4, met5   0                0
===========  ===============  ===============

The old wiring counts the nets' wires in release 1.1, where most of these
nets did not yet exist or ran elsewhere. No changed net needed met4. With
every other wire held, the nets of C2 run 100 to 140 um on met1 between
the ``cfg_q`` flops and their inverters in clusters 26 and 27 (for
example ``_2110_``, the Q net of bit 8, 137.6 um), where the old
connections were a few microns. Their paths have the slack given in
section 4.

3 Masks
=======

The GDS of the stepping and the rebuilt 1.1 GDS were compared layer by
layer (``make stepping-masks``). The changed mask layers are the mask list
of the hand-off.

===========  ===============  ==========
GDS layer    Name             XOR (um2)
===========  ===============  ==========
67/44        mcon.drawing     1.659
68/20        met1.drawing     209.490
68/44        via.drawing      2.363
69/20        met2.drawing     64.865
69/44        via2.drawing     2.3632
70/20        met3.drawing     370.434
===========  ===============  ==========

The other 45 layers of the GDS are equal to release 1.1's, met4, via3,
met5 and via4 among them, and every layer below li1 (diffusion, poly,
wells, implants). li1 is equal too; the router's pin access adds mcon
contacts only. The mask list of the hand-off is therefore mcon, met1,
via, met2, via2 and met3.

4 Figures
=========

Both speed grades were signed off on the stepping's layout in whole runs
of the sign-off command with ``--record`` (run 022), and again with
``--release`` by ``make signoff`` in a clean checkout (run 023), where
the stepping's routed DEF came out byte-equal and release 1.1's two
configurations passed on the rebuilt base. Setup and hold slack
by mode and corner are given below. Every slack is positive, so the total
negative slack is 0 at every mode and corner.

======  ==============  ===============  ===============  ===============  ===============
Mode    Corner          Setup, 13.0 ns   Hold, 13.0 ns    Setup, 12.5 ns   Hold, 12.5 ns
======  ==============  ===============  ===============  ===============  ===============
func    ss_100C_1v60    +0.723 ns        +0.365 ns        +0.238 ns        +0.365 ns
func    tt_025C_1v80    +3.902 ns        +0.180 ns        +3.643 ns        +0.180 ns
func    ff_n40C_1v95    +4.741 ns        +0.090 ns        +4.506 ns        +0.090 ns
shift   ss_100C_1v60    +9.102 ns        +0.365 ns        +9.102 ns        +0.365 ns
shift   tt_025C_1v80    +10.809 ns       +0.180 ns        +10.809 ns       +0.180 ns
shift   ff_n40C_1v95    +11.600 ns       +0.090 ns        +11.600 ns       +0.090 ns
======  ==============  ===============  ===============  ===============  ===============

The worst paths are those of release 1.1, so the margins of 1.1 (+0.723
and +0.238 ns of setup, +0.090 ns of hold) are kept. The patched paths
end at 50 register pins: the D pins of the 46 changed registers and the
scan inputs that moved. Their worst slack is given below
(``make stepping-slack``).

==============  ========================  ========================  ===============================
Speed grade     Worst setup, ss           Worst hold, ff            Endpoint of the worst setup
==============  ========================  ========================  ===============================
13.0 ns         +0.891 ns (1.1: +1.735)   +0.229 ns (1.1: +0.298)   ``u_coef.q_next[23]``, func
12.5 ns         +0.406 ns                 +0.229 ns                 ``u_coef.q_next[23]``, func
==============  ========================  ========================  ===============================

The path from ``cfg_q`` through the new inverter and its met1 run to the
coefficient unit lost 0.84 ns, and stays 0.17 ns above the block's worst
path at 12.5 ns. The other figures of the stepping are given below.

=====================================  =================  =================  =================
Figure                                 1.1 (run 017)      1.2, 13.0 ns       1.2, 12.5 ns
=====================================  =================  =================  =================
Cell area (spares included)            477,026 um2        477,026 um2        477,026 um2
Cells added, removed, moved, resized                      0                  0
Nets rerouted                                             27                 27
Instances touched                                         72 (0.158%)        72 (0.158%)
Power, workload, typical corner        103.2 mW           103.2 mW           105.1 mW
Power in logic and clock               28.9 mW            28.9 mW            29.5 mW
Static IR drop, worst rail             0.71%              0.71%              0.72%
Wire capacitance, ss                   495.3 pF           495.6 pF           495.6 pF
=====================================  =================  =================  =================

The hand-off views of both speed grades were made from the stepping's
layout (``make handoff-stepping-check``). Their SPEFs, extracted as
sign-off extracts them, give sign-off's slack at the 100 worst setup and
hold ends of each mode and corner within 0.000 ns (tolerance 0.05 ns).

5 Verification of the changes
=============================

The stepping's function is judged by the sign-off command on the patched
RTL, with the locked testbench and the stepping's own cases. The patched
model writes the cases into the build, and the stepping's twelve runs
reach them by case name. The new scenarios are folded into regenerated
cases, so no run was added. The cases whose expected output changed are
listed below.

===========  ===========================================================
Case         Change and reason
===========  ===========================================================
config       An a = 0 packet among the malformed packets, and a final
             segment (core reset, a good packet and a synchronization,
             then an a = 0 packet in block 22) after which
             ``st_cfg_error`` comes from that packet alone and blocks 23
             to 26 keep the good configuration (C1). 27 blocks in place
             of 19.
reset_core   Stimulus unchanged. Blocks 3 to 25 run on the reset
             configuration with pilots at blocks 8 and 24, and output
             blocks 24 and 25 differ in 127 of 128 words, because the
             second update's gain is 0.672 in place of 0.5 (C2). The
             model's check ``reset_q_shows`` writes the case with q
             reset to 0 as well and confirms that the outputs differ.
===========  ===========================================================

The other seven cases are equal to release 1.1's. The results on the
stepping (run 022, ``fdc-metal``) are given below.

=====================================  ====================================================
Check                                  Result
=====================================  ====================================================
Testbench, 12 runs                     passed, 4,096 core cycles per block
Coverage                               98.96% of lines, 98.66% of branches
Mutants                                29 of 30 caught over all modules, 16 of 20 in
                                       control logic (bars 26 and 14)
Fault: a = 0 check removed             caught: the config run fails (zeros from block 3)
Fault: q reset back to 0               caught: the reset_core run fails at block 23
Gate simulation                        24 of 24 runs, synthesized and routed netlists
Equivalence (sign-off ``equiv``)       routed netlist equal to the patched RTL's
                                       netlist, register by register
RTL (sign-off ``rtl``)                 passed; 1,218 of 21,717 points rest on random
                                       cycles (multiplier and adder registers, as in 1.1)
Own equivalence (``stepping-equiv``)   routed netlist proved equal to the patched RTL;
                                       the unpatched 1.1 netlist fails it
Scan shift, stepping's netlist         all eight chains shift without error
Reset, stepping's netlist              no control output unknown after reset
=====================================  ====================================================

No mutant of the draw landed in the parser lines that the stepping
changed. Those lines are covered by the two faults and the cases.

6 Known limits and open items
=============================

No item is open in ``signoff/pending``. The known limits are listed below.

* Release 1.1's target for the power of logic and clock (26.4 mW) stays
  missed at 28.9 mW, recorded without a bound. The stepping changes no
  cell, so it neither helps nor harms that figure, which needs clock
  gates in the RTL.
* The stepping's synthesized netlist, which sign-off's equivalence and
  size checks read, has 38,260 cells against 1.1's 38,626. Synthesis of
  the patched RTL restructured every unit, not only the parser, while the
  die keeps 1.1's cells; the routed netlist is proved equal to it
  register by register and to the patched RTL.
* The paired comparison that lists the changed registers reports its
  diagnosis as not re-checked by the tool. The list is complete in count
  (46 found, 46 listed, none undecided) and equals the patch's list.
* No mutant of the sign-off draw fell in the parser lines that the
  stepping changed. Those lines are covered by the two faults and by the
  cases config and reset_core.
* In scan, ``cfg_q`` bits 5, 6 and 8 shift the stored value, q XOR 0x160.
  Test patterns that load or read the active configuration must take
  that into account (FDC specification, section 10.2).
* The nets of C2 run 100 to 140 um on met1 to inverters in clusters 26
  and 27, because the nearest clusters hold two inverters each. Their
  paths keep 0.41 ns of setup slack at 12.5 ns.
* In the DEF, the rerouted nets' wiring also differs on li1, inside the
  cells' own li1 pins, where the router's pin access starts; the li1 mask
  itself is equal to release 1.1's.
* Release 1.1's limits stand: the locked cell limit of 76,000 is twice
  the requirements' estimate of about 38,000, and every figure that rests
  on the SRAM macros uses their typical-only view and is an estimate.
