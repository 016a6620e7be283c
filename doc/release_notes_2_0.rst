.. ===========================================================================
.. release_notes_2_0.rst : FDC release 2.0
.. ===========================================================================

=====================
FDC release 2.0 notes
=====================

Release 2.0 is a full-layer revision of the FDC block. Its RTL carries the
two functional changes of the release 1.2 stepping and twelve new clock
gates, and a new base and its ECO revision were laid out and signed off.
The power of logic and clock at the workload falls from 28.95 mW (release
1.1) to 23.89 mW at 13.0 ns and 24.19 mW at 12.5 ns, under the 26.4 mW
target that release 1.1 missed. Both revisions pass the sign-off command
with its release bars and an empty list of open items (run 027). Release
1.2 rebuilds from commit 5c123c2, release 1.1 from commit 2f5c071.

1 Changes
=========

The changes of this release are listed in the table below.

======  ======================================================================
Change  Description
======  ======================================================================
C1      A configuration packet whose a is 0 is malformed (FDC specification,
        section 10.1), as in release 1.2.
C2      q resets to 0x160 (section 10.2), as in release 1.2. ``cfg_q`` now
        holds q itself on set and reset flops, as r, P0 and the noise term
        do. The stepping stored q XOR 0x160 only because it could not change
        a cell; in a full-layer revision the plain reset value keeps scan
        reads, the reset tree and the equivalence check unchanged.
G1      Twelve clock gates in the RTL (section 12.3): the whole coefficient
        unit, the parser's packet registers and its active configuration,
        the input word register, and the port registers of each of the
        eight SRAM wrappers. Registers whose load enable equals their gate's
        enable lost their recirculation muxes.
G2      Balance delay cells of an early gate copy stand below the copy, so
        that they are gated too (section 13).
S1      468 spares in 39 clusters, six of them at the middle of ``u_parser``,
        ``u_ctrl`` and ``u_coef`` (section 13.2).
T1      The ECO trial runs at 12.2 ns with a hold uncertainty of 0.18 ns,
        set again on the 2.0 base (run 025).
======  ======================================================================

The floorplan, pins, pin order, macro placement, unit regions, designed
clock tree, reset trees, synchronizer groups and scan chains carry over
from release 1.1 unchanged.

2 Clock gates
=============

The gates, their registers, enables and open shares at the workload are
given in the FDC specification, section 12.3. The inventory of run 024
(``make clock-inventory``) gives every core-clock register with its gate
or its reason to stay on the free clock, the measured duty of every gate,
its tap copies and its saving against its cost. Its summary is given
below.

===============================================  ===========  ==========
Figure                                           Release 1.1  2.0
===============================================  ===========  ==========
Clock gates in the RTL                           5            17
Gate copies in the layout                        18           49
Tap roots (free roots and gate copies)           27           58
Registers on the free core clock                 1,832        553
Registers behind a new gate                                   1,279
===============================================  ===========  ==========

The 553 registers left on the free core clock are the transform
sequencer's pipeline and the crossbar's write registers, which load every
cycle (437 bits), the request flags of the SRAM wrappers and the parser's
pulse outputs (20), the synchronizer stages of the core side (30), the
phase state and gate enables of ``fdc_ctrl`` (28), the parser state and
sample counter, whose enables fire on every input word (9), the transform
counters (16, about 31 uW to save against a 20 uW copy), and small groups
(13).

Every gate's enable is checked at its copy's clock pin, which the row
drivers reach at 1.89 to 2.27 ns at the slow corner, 1.68 to 2.05 ns ahead
of the registers' mean arrival of 3.94 ns. The worst enable slack is
+2.549 ns at 13.0 ns and +2.064 ns at 12.5 ns
(``u_bank2.u_cg_port``, whose enable is a bank's write request from the
crossbar; ``make gate-enable-slack``). The tree meets the specification's
latency, skew and port targets at every corner on the gated branches as
well (``make check-clock-slew``): at the slow corner the mean latency is
4.07 ns, the skew 0.377 ns and the port registers lie within 0.104 ns of
their mean.

3 Figures
=========

The main figures of releases 1.1 and 2.0 are given in the table below.
Release 1.2's figures are release 1.1's, as its cells are.

================================  =================  ================  =================  ================
Figure                            1.1 base, 13.0 ns  1.1 ECO, 12.5 ns  2.0 base, 13.0 ns  2.0 ECO, 12.5 ns
================================  =================  ================  =================  ================
Sign-off run                      017                017               026                026
Synthesized cells                 38,626             38,626            38,216             38,216
Routed cell area (sign-off)       477,026 um2        477,026 um2       475,860 um2        475,860 um2
Utilization (sign-off)            45.4%              45.4%             45.4%              45.4%
Setup WNS, worst mode and corner  +0.723 ns          +0.238 ns         +0.613 ns          +0.128 ns
Hold WNS, worst mode and corner   +0.090 ns          +0.090 ns         +0.100 ns          +0.100 ns
Power, workload, typical corner   103.2 mW           105.1 mW          98.1 mW            99.8 mW
Power in logic and clock          28.95 mW           29.50 mW          23.89 mW           24.19 mW
Static IR drop, worst rail        0.71%              0.72%             0.70%              0.71%
Spare cells                       396                396               468                468
ECO instances touched                                0                                    0
================================  =================  ================  =================  ================

The worst setup and hold slack of each mode and corner is given below
(run 026). The total negative slack is 0 in every one.

=====  ============  ==============  =============  ==============  =============
Mode   Corner        Setup, 13.0 ns  Hold, 13.0 ns  Setup, 12.5 ns  Hold, 12.5 ns
=====  ============  ==============  =============  ==============  =============
func   ss_100C_1v60  +0.613 ns       +0.418 ns      +0.128 ns       +0.418 ns
func   tt_025C_1v80  +4.074 ns       +0.190 ns      +3.813 ns       +0.190 ns
func   ff_n40C_1v95  +4.728 ns       +0.100 ns      +4.493 ns       +0.100 ns
shift  ss_100C_1v60  +8.157 ns       +0.418 ns      +8.157 ns       +0.418 ns
shift  tt_025C_1v80  +10.072 ns      +0.190 ns      +10.072 ns      +0.190 ns
shift  ff_n40C_1v95  +10.932 ns      +0.100 ns      +10.932 ns      +0.100 ns
=====  ============  ==============  =============  ==============  =============

4 Targets of the release
========================

The targets of release 2.0 are given against their figures below.

==================================  ===================  ================  ======
Target                              Bound                Figure            Result
==================================  ===================  ================  ======
Base power in logic and clock       at most 26.4 mW      23.89 mW          met
ECO power in logic and clock        at most 26.4 mW      24.19 mW          met
Base cell area, spares included     at most 477,026 um2  475,860 um2       met
ECO cell-area growth over its base  within 2%            0.00%             met
ECO instances touched               under 3%             0                 met
Placed utilization (own check)      45.0 to 47.0%        45.1%             met
Sign-off at 13.0 and 12.5 ns        SIGNOFF PASS         runs 026 and 027  met
==================================  ===================  ================  ======

The base was aimed below 25.9 mW less a reserve for ECO cells, because the
same layout reads about 1.9% more at 12.5 ns and ECO rounds only add
cells. The inventory's estimate for the new gates was a net 3.03 mW, which
put the base near 25.4 mW; the first gated layout measured 24.21 mW (run
025) and the final one 23.89 mW. The ECO rounds found the base met at
12.5 ns and touched nothing, so no reserve was used.

4.1 ECO rounds
--------------

The ECO rounds time the routed base at 12.5 ns with sign-off's
parasitics and repair only while timing fails and the round before
gained. Their record (``make eco``, run 026) is given below with the
trial's, which runs the same rounds on a copy of the base at 12.2 ns with
the hold uncertainty of every clock raised to 0.18 ns, so that both
setup and hold repair are exercised.

==============  =====  ==========  ==========  ===========  =======  ================
Run             Round  Setup WNS   Hold WNS    Setup TNS    Touched  Cell-area growth
==============  =====  ==========  ==========  ===========  =======  ================
ECO, 12.5 ns    0      +0.127 ns   +0.100 ns   0            0        0.00%
Trial, 12.2 ns  0      -0.164 ns   -0.030 ns   -1.061 ns    0        0.00%
Trial, 12.2 ns  1      +0.033 ns   +0.022 ns   0            787      +0.70%
==============  =====  ==========  ==========  ===========  =======  ================

The base meets 12.5 ns in round 0, so the ECO revision is the base
layout and its frozen table keeps the netlist form. The trial's round 1
touched 1.75% of the instances, under the 3% bar.

5 Area and power by cause
=========================

The cell area grew from synthesis to routing as given below
(``make area-growth``).

================================  =============  =============
Cause                             1.1 (run 017)  2.0 (run 026)
================================  =============  =============
Synthesized cells                 384,471 um2    382,019 um2
Scan flop swap                    +44,232        +44,240
Timing buffers                    +24,239        +23,062
Setup repair, rebuilt logic       +9,510         +7,109
Clock tree                        +14,727        +17,987
Reset trees                       +1,231         +1,224
Spare cells                       +3,923         +4,636
Other repair, resizing, removals  -5,307         -4,417
Routed cells                      477,026 um2    475,860 um2
================================  =============  =============

Synthesis lost 2,452 um2 with the recirculation muxes of the gated
registers, and the clock tree gained 3,260 um2 with its 31 new gate copies
and their local trees and balance cells.

Power of logic and clock at the workload, typical corner, is split by
class below (``make power-breakdown``). The macros take 74.2 mW in both.

==============================  =============  =============
Class                           1.1 (run 017)  2.0 (run 026)
==============================  =============  =============
Clock tree                      8.60 mW        7.32 mW
Registers                       11.52 mW       8.08 mW
Repair buffers                  4.49 mW        4.21 mW
Synthesis buffers               0.51 mW        0.56 mW
Combinational logic             3.84 mW        3.71 mW
Logic and clock                 28.95 mW       23.89 mW
==============================  =============  =============

The 1,279 registers behind the twelve new gates take 1.11 mW in place of
4.53 mW before (run 024), the local trees below the new gates' copies take
1.10 mW, and the tree of the free core clock falls from 6.14 mW to
3.84 mW.

6 Verification
==============

The locked testbench runs on the cases of release 1.2's function. Its
twelve runs pass on the RTL and the 24 gate-level runs on both routed
netlists. The mutant draw on the first gated RTL (commit ded3cd3) caught
29 of 30 mutants over all modules and 16 of 20 in control logic, with one
more equivalent; two of the drawn mutants fell in the new enable logic,
one caught (``rd_pending`` inverted in a port enable) and one equivalent
(``state != IDLE`` stuck at 1 in the coefficient unit's enable, which
only widens it). The survivors are the ones of release 1.1: a gate's test
enable inverted (scan only), two reset faults of ``u_fft_seq`` and two of
``u_combiner`` that the ports do not show. They are listed as misses in
the testbench's notes. The bench and cases are locked for this release,
so no test was added.

7 Known limits and open items
=============================

* The SRAMs have a typical-only timing view. Their read paths, their power
  and the drop are estimates.
* The locked cell limit (76,000) is twice the block's size; the block
  holds 38,216 synthesized cells.
* The sign-off check ``rtl`` rests on random cycles for 1,219 of its
  compare points (multipliers).
* The transform sequencer and the crossbar (453 registers, 1.8 mW) load
  every cycle and stay on the free clock. A phase gate on the transform's
  run (half of all cycles) would need their pipelines to stop in a held
  state and was not tried.
* The four bank gates open in 58.7% of the cycles; their measured saving
  (79 to 111 uW each) is the smallest of the new gates.
