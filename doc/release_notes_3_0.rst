.. ===========================================================================
.. release_notes_3_0.rst : FDC release 3.0
.. ===========================================================================

=====================
FDC release 3.0 notes
=====================

Release 3.0 is a full-layer revision of the FDC block for a 100 MHz speed
grade: the same 5,120-cycle block at a 10.0 ns core clock, 2.5 Msps per
branch, on release 2.0's outline, pins, pin order, ports and macros. One
layout, closed at 10.0 ns, is signed off at 13.0 ns (``fdc``), at 12.5 ns
after the ECO rounds (``fdc-eco``) and at 10.0 ns (``fdc-fast``). The
butterfly and tracker stages were rebalanced within their 8 and 10 cycles,
the output gained a skid buffer, and the clock tree balances its gated
branches by the size of its cells, with two added buffers (release 2.0:
208 delay cells). The recorded run is 034 at commit 54a58a3 (run 032 at
54c5797 before it). Release 3.0 is signed off: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of the release commit
74a1d7a (run 037) rebuilt run 034's routed DEF byte for byte and gave
SIGNOFF PASS for all three configurations with the release bars and an
empty ``signoff/pending``. Run 035 had failed ``fdc-fast`` on the locked
testbench's ``reset_both`` run, for a reason in its case, which was
written again (section 6).

The routed die of run 034, drawn from its GDS (``make route-image``):

.. image:: img/fdc_routed.png
   :width: 900
   :alt: routed FDC block of release 3.0 (run 034): two rows of four SRAM macros, logic in the central channel and the outer strips, under the power grid

1 Changes
=========

The changes of this release are listed in the table below.

======  ======================================================================
Change  Description
======  ======================================================================
P1      Butterfly (FDC specification, section 7.4): the twiddle's radix-4
        Booth digits a stage ahead of the multiply, carry-save rows and
        kept carry trees, the forward X sum moved to t + 3, the inverse
        term added in carry-save form, multiplicand copies for fanout.
        Still 8 cycles, 214 registers more in each unit.
P2      Tracker lanes (section 8.3): the pass constants copied into each
        lane under an assertion, c h as byte products, carry trees for h'
        and e, the Kalman step with radix-4 digits of Kf's mantissa. Still
        10 cycles, 143 registers more in each lane.
P3      Output (section 11): a two-word skid buffer, so that ``dm_ready``
        reaches registers through one gate; 40 registers more, at most 10
        words of a cut block in flight.
P4      Port gates (section 12.1): the write requests reach each wrapper's
        port gate through ORs of registers alone, the write data by
        priority with a source flag that assertions hold to the schedule.
P5      Coefficient unit: products in carry-save form and a digit adder,
        106 to 145 cycles a block instead of 77, ready 2,816 cycles before
        first use.
P6      Input and control: the front-end clear taken last at the block end
        and the countdown.
K1      Clock tree (section 14): ``clk_core`` built in one call through the
        hand trunk, columns, rows and gate copies, whose branches the
        builder balances; ``clk_fe`` built first and held. A trim after
        the tree and on the global routes resizes whole branches toward
        the mean and adds a buffer where a branch is a stage short
        (2 buffers; 2.0 used 208 delay cells). Skew targets of
        ``clk_core`` restated from the trimmed tree.
K3      Synchronizer placement: a chain's first stage takes the nearest row
        whose stretch meets no macro or row end.
K2      Synchronizers (section 13.1): resolution limit 6.0 ns from an MTBF
        estimate with the flop's resolution constant from circuit
        simulation (run 029), checked on each configuration's timing.
F1      Crossings and reset inputs bound to 10.0 ns in every configuration.
F2      ECO trial at 9.15 ns with 0.18 ns hold uncertainty.
======  ======================================================================

The outline, pins, pin order, power grid, macro placement, unit regions,
reset trees, synchronizer groups, spares and scan chains carry over from
release 2.0. ``fdc-fast`` holds ports, pins, pin order and outline to 2.0's
routed layout (``signoff/footprint``), and the check is seen to fail on a
layout with one pin moved (``make frozen-footprint-bad``).

2 Pipeline changes and their reasons
====================================

The 2.0 RTL laid out at 10.0 ns without setup repair missed at 974
endpoints, worst -1.859 ns (run 028a). With repair it closed (run 028b,
+0.430 ns), so each restructuring was judged by the power and area that
it saves against repair. The butterflies and tracker lanes were
rebalanced within their latencies. The combiner and weights were also
restructured in trial, with three added combiner cycles and two in the
weights: that met its stages without repair but grew the routed cells by
42,390 um2 and logic and clock by 0.54 mW against repair (run 030), so it
was dropped. The 3.0 RTL laid out without setup repair misses at 255
endpoints, 192 of them in the unchanged combiner (run 030,
``runs/030-repipelined-paths.txt``). The stage tables are in the FDC
specification (sections 7.4, 8.3 and 18.3). The workload's block cycles
stay at 4,096, at 1.92 and at 2.5 Msps.

3 Figures
=========

The main figures of release 2.0 and release 3.0 are given in the table
below. The 10.0 ns power uses the 2.5 Msps workload, the others the locked
workload at 1.92 Msps.

================================  =================  =================  =================  =================  =================
Figure                            2.0, 13.0 ns       2.0, 12.5 ns       3.0, 13.0 ns       3.0, 12.5 ns       3.0, 10.0 ns
================================  =================  =================  =================  =================  =================
Sign-off run                      026                026                034                034                034
Verdict                           PASS (027)         PASS (027)         PASS (037)         PASS (037)         PASS (037)
Synthesized cells                 38,216             38,216             41,949             41,949             41,949
Registers                         7,063              7,063              7,871              7,871              7,871
Routed cell area (sign-off)       475,860 um2        475,860 um2        516,117 um2        516,117 um2        516,117 um2
Utilization (sign-off)            45.4%              45.4%              46.0%              46.0%              46.0%
Setup WNS, worst mode and corner  +0.613 ns          +0.128 ns          +2.999 ns          +2.764 ns          +0.729 ns
Hold WNS, worst mode and corner   +0.100 ns          +0.100 ns          +0.086 ns          +0.086 ns          +0.086 ns
Power, workload, typical corner   98.1 mW            99.8 mW            99.70 mW           101.38 mW          117.02 mW
Power in logic and clock          23.89 mW           24.19 mW           25.51 mW           25.83 mW           32.61 mW
Static IR drop, worst rail        0.70%              0.71%              0.70%              0.71%              0.85%
Block cycles (workload)           4,096              4,096              4,096              4,096              4,096
================================  =================  =================  =================  =================  =================

The worst setup and hold slack of each mode and corner is given below
(run 034; setup includes recovery and output checks, hold removal and
output checks). The total negative slack is 0 in every one.

=====  ============  ==============  =============  ==============  =============  ==============  =============
Mode   Corner        Setup, 13.0 ns  Hold, 13.0 ns  Setup, 12.5 ns  Hold, 12.5 ns  Setup, 10.0 ns  Hold, 10.0 ns
=====  ============  ==============  =============  ==============  =============  ==============  =============
func   ss_100C_1v60  +2.999 ns       +0.482 ns      +2.764 ns       +0.482 ns      +0.729 ns       +0.482 ns
func   tt_025C_1v80  +4.259 ns       +0.185 ns      +4.024 ns       +0.185 ns      +2.849 ns       +0.185 ns
func   ff_n40C_1v95  +4.801 ns       +0.086 ns      +4.566 ns       +0.086 ns      +3.391 ns       +0.086 ns
shift  ss_100C_1v60  +6.011 ns       +0.482 ns      +6.011 ns       +0.482 ns      +6.011 ns       +0.482 ns
shift  tt_025C_1v80  +7.763 ns       +0.185 ns      +7.763 ns       +0.185 ns      +7.763 ns       +0.185 ns
shift  ff_n40C_1v95  +8.545 ns       +0.086 ns      +8.545 ns       +0.086 ns      +8.545 ns       +0.086 ns
=====  ============  ==============  =============  ==============  =============  ==============  =============

The ECO rounds at 12.5 ns on the routed base met in round 0, with
+2.607 ns setup and +0.086 ns hold at sign-off's parasitics (TNS 0), so
no instance was touched and the revision keeps the base's layout. The
ECO trial, set again on the 3.0 base, runs at 9.15 ns with a hold
uncertainty of 0.18 ns on every clock: round 0 missed setup at 4
endpoints (-0.096 ns, TNS -0.227 ns) and hold at 124 (-0.044 ns, THS
-1.972 ns), and round 1 met both (+0.031 ns setup, +0.033 ns hold) with
569 instances touched (1.18%, bar 3%) and +0.47% cell area (bar 2%),
run 034. Run 032's trial on the layout before the trim was alike (12
and 165 ends, 550 touched). At 9.3 ns round 0 met setup (+0.090 ns) on an earlier layout of
the same RTL, so the trial would not exercise setup repair there.

The block cycles stay at 4,096 for the workload at 1.92 Msps and at
2.5 Msps (``make bench-fast``), against the limit of 5,120, and for the
``reset_both_fast`` case at 2.5 Msps (``make bench-fast-reset``). The mutant
draw on the re-pipelined RTL catches 27 of 30 over all modules at every
clock, and 16 of 20 in control logic at 13.0 and 12.5 ns and 15 of 20 at
10.0 ns (bars 26 and 14, run 037), as listed in the testbench notes.

4 Clock tree
============

The ``clk_core`` tree (FDC specification, section 14) is built in one
call of the tree builder from the pin through the hand trunk, columns and
rows and through the 41 gate copies, whose branches the builder balances
against the free ones (release 2.0: 49 copies at 58 roots, each with a
tree of its own). The builder balances in whole stages, so a trim then
moves every branch that lies wholly off the mean by the size of its
highest free cell, after the tree on placement estimates and again on the
global routes (run 033). It resized 72 cells and added two ``clkbuf_8``
in front of branches a stage short (release 2.0: 208 delay cells in six
passes), and every sink is 10 to 13 cells from the pin. The copies' clock
pins are reached 0.14 to 1.83 ns before the registers' mean (2.0: 1.68 to
2.05 ns), so the worst enable slack is +3.601 ns at 10.0 ns. The figures
of the routed layout are given in the table below (``make
check-clock-slew``, run 034; run 032 before the trim in brackets).

==============  ==============================  ==========  ==========  ==========  ===================
Clock           Figure                          ss          tt          ff          Target ss/tt/ff
==============  ==============================  ==========  ==========  ==========  ===================
``clk_core``    Mean latency                    4.082 ns    2.301 ns    1.535 ns    4.50/2.60/1.80 ns
``clk_core``    Skew over all sinks             0.315 ns    0.159 ns    0.099 ns    0.40/0.25/0.17 ns
                (run 032)                       (0.522)     (0.274)     (0.177)
``clk_core``    Port registers from their mean  0.089 ns    0.060 ns    0.035 ns    0.20/0.12/0.08 ns
``clk_fe``      Mean latency                    2.765 ns    1.583 ns    1.069 ns    3.00/1.80/1.20 ns
``clk_fe``      Skew over all sinks             0.083 ns    0.048 ns    0.035 ns    0.10/0.06/0.04 ns
Both            Worst slew at a tree pin        0.294 ns    0.185 ns    0.136 ns    0.30 ns
==============  ==============================  ==========  ==========  ==========  ===================

The builder alone balances the gated branches coarsely, and over the
netlist and setting variants routed in run 031 the skew at ss ranged from
0.38 to 0.52 ns, so release 3.0 first set the skew targets of
``clk_core`` at 0.55, 0.30 and 0.20 ns. After the trim those would have
let a loss of 0.2 ns pass, so they are restated from the trimmed tree
(FDC specification, section 14). The target at ss is 4% of the 10.0 ns
period, 0.40 ns, within the +0.729 ns of setup slack at ss (run 034). It
stands 0.085 ns above the release layout (0.315 ns, run 034) and 0.052 ns
above the 0.348 ns that the trim left on a second placement of the same
netlist (run 033). The targets at tt and ff, 0.25 and 0.17 ns, take the
larger of the two layouts' ratios to their ss skew, because the second
placement reads 0.221 and 0.144 ns there, over the 0.20 and 0.13 ns that
the release layout's ratios alone would give. The trim costs about
170 um2 of cells and 0.014 mW of logic and clock power at 10.0 ns against the
same layout without it (run 033a).


5 Power and area by cause
=========================

Power by class at the workload, typical corner and 13.0 ns, from
``make power-breakdown``, is given below against release 2.0 (run 026).

===================  ===========  ===========
Class                2.0 (mW)     3.0 (mW)
===================  ===========  ===========
Clock tree           7.32         7.34
Registers            8.08         9.23
Repair buffers       4.21         4.24
Synthesis buffers    0.56         0.68
Combinational        3.71         4.03
Logic and clock      23.89        25.51
===================  ===========  ===========

The budget of the specification (section 18.2) gave 25.33 mW from the
layout of the unchanged RTL at 10.0 ns (24.52 mW) and the added registers.
The registers take 1.15 mW more, most of it the butterflies' 428 bits at
50% duty. The tree takes as much as 2.0's: run 032's tree without delay
cells took 7.16 mW, and the placement change of the synchronizer fix
moved the layout by 0.24 mW, of which the trim itself is 0.011 mW at
13.0 ns (runs 033a and 034). At 10.0 ns on the 2.5 Msps workload logic
and clock take 32.61 mW against the bound of 34.3 mW, 1.28 times the
13.0 ns figure for 1.30 times the clock and block rate.

Cell area by cause, from synthesis to the routed layout (``make
area-growth``), is given below against release 2.0.

==============================  ============  ============
Cause                           2.0 (um2)     3.0 (um2)
==============================  ============  ============
Synthesized                     382,019       417,078
Scan flop swap                  +44,240       +49,286
Timing buffers                  +23,062       +21,746
Setup repair, rebuilt logic     +7,109        +13,039
Clock tree                      +17,987       +15,335
Reset trees                     +1,224        +1,204
Spares                          +4,636        +4,636
Other repair, resizing,         -4,417        -6,207
removals
Routed                          475,860       516,117
==============================  ============  ============

The synthesized area rises by 35,058 um2: 23,775 um2 from the
re-pipelined units (butterflies 14,276, tracker lanes 11,244), the rest
from synthesis at 10.0 ns instead of 13.0 ns. The routed layout stays
7,283 um2 under the bound of 523,400 um2 (run 034; run 032: 512,510 um2).


6 The reset_both case
=====================

The locked testbench's run 10 (``+test=reset_both +reset_ns=125
+reset_delay=5 +seed=10``) resets both domains inside the fourth block of
the case ``reset_both``, which the model marks as cut. The case was first
written with the resets 80 words after that block's last sample word
(41.65 us). At 13.0 ns the core reset came 3,205 core cycles after that
word and cut the block. At 10.0 ns it came at 4,165 cycles, after the
block's ``dm_last`` at the 4,096th, and the testbench stopped on "dm_last
of a block with no marked 128th sample word" with every word compared up
to then equal. Run 035 (``make signoff SIGNOFF_FLAGS=--release`` in a
clean checkout of e01d242) failed ``fdc-fast`` on that run alone, in
bench, coverage, mutants and gatesim, and release 2.0's RTL fails it the
same way. The expected output of the case held only for core periods
above about 10.2 ns, so the fault lay in the case.

The generator now writes ``reset_both`` with the resets 73 words after
that word. The point of the core reset with run 10's ``+reset_delay=5``,
the phase of the block it meets (the control unit's state, run 036) and
the cycles left before ``dm_last`` are given in the table below for each
grade.

=======  =================================  =======================  ====================
Grade    Core reset after the 128th word    Phase                    Before ``dm_last``
=======  =================================  =======================  ====================
13.0 ns  2,925 cycles                       track and combine        about 1,170 cycles
12.5 ns  3,042 cycles                       track and combine        about 1,050 cycles
10.0 ns  3,801 cycles                       inverse transform        about 294 cycles
=======  =================================  =======================  ====================

The seed, channels, configuration and synchronization packets after the
reset and the four blocks that follow are those of the first case. The
generator keeps the grades at which each case holds, and refuses to write
a case in which the latest time the testbench can apply a reset (the end
of its gap and one front-end cycle) falls after the cut block's
``dm_last`` at one of them (FDC reference model, section 2). The first
case is kept as ``reset_both_late`` for 13.0 and 12.5 ns. ``make
bench-late-reset`` runs it with run 10's plusargs at 13.0 ns, where it
passes, and at 10.0 ns, where it must fail on that message.
``reset_both_fast`` is its twin at 2.5 Msps.

The final runs are given in the table below.

====  =======  ==============================================  ===============================================
Run   Commit   Runs                                            Result
====  =======  ==============================================  ===============================================
035   e01d242  ``make signoff SIGNOFF_FLAGS=--release``,       ``fdc`` and ``fdc-eco`` PASS, ``fdc-fast``
               clean checkout, first case                      FAIL on run 10 (bench, coverage, mutants,
                                                               gatesim)
036   9bd1a3a  ``signoff run --only bench`` of the three       every locked run passes at 13.0, 12.5 and
               configurations; coverage, mutants and           10.0 ns; ``fdc-fast`` with its extra runs:
               gatesim of ``fdc-fast``                         98.9% lines, 27 of 30 and 15 of 20 mutants
037   74a1d7a  ``make signoff SIGNOFF_FLAGS=--release`` and    SIGNOFF PASS ``fdc`` (30 passed), ``fdc-fast``
               ``make handoff``, clean checkout, new case      (31) and ``fdc-eco`` (31); every own check
                                                               passes; routed DEF equal to run 034's
====  =======  ==============================================  ===============================================

7 Open items and known limits
=============================

The items below are open or known limits of release 3.0.

* Run 032's failing own check (two write-pointer synchronizer stages
  28.5 and 46.8 um apart, limit 25 um) is closed: the stages stand at most
  15.6 um apart in run 034, and ``make signoff`` passes every own check.
* The tree builder's balance of the gated branches moves with small
  changes of the netlist or placement (0.38 to 0.60 ns at ss before the
  trim). The trim judges on estimates: it does not see the late end behind
  the middle north row's loaded leaf driver until extraction, and it does
  not repair slew, so on a second placement a builder net it left alone
  routed to 0.314 ns at ss, over the 0.30 ns limit (run 033). The restated
  skew targets stand only 0.026 to 0.052 ns above that second placement's
  skew, so a placement change that moves the balance further fails the
  clock check. The slew check's bad input is timed with placement
  estimates, under which the unedited layout is already over the slew
  limit, so it does not show that the weak leaf buffers alone are caught.
  The skew check's bad input is timed with the routed layout's extraction
  for that reason. A tree that balances by construction, for example gate
  copies at the leaf level with sized leaf drivers, is left for a later
  release.
* The worst clock slew at ss is 0.294 ns against the SDC's clock-path
  limit of 0.30 ns (run 034). It lies on wire-limited nets: the middle
  north row's leaf net (a ``clkbuf_16`` driving 8 loads over 546 um), the
  ``clk_fe`` tap's first-level net (883 um) and ``trunk_3`` (785 um), where
  a larger driver does not help. It passes, and the 3.0 layout is not
  changed for it. The next layout splits these nets with an added buffer
  each and balances the tree again.
* At 10.0 ns the mutant draw catches 15 of the 20 control mutants (bar
  14), one fewer than at 13.0 and 12.5 ns. Mutant 91 (``load_start`` stuck
  at 0 in the loader's step register) makes the loader issue slot 0 twice
  and finish one cycle late, which changes no port value in the locked
  runs at that clock. The input and loader unit testbench catches it, but
  a unit testbench does not count in the draw.
* The combiner and weights close by repair at 10.0 ns (192 endpoints
  short without it); their restructuring cost more power and area than
  the repair.
* The block countdown in ``u_input`` (11 bits, about 40 uW) stays on the
  free clock at one tap, where a gate would save about 20 uW net.
* Unchanged from 2.0: typical-only SRAM views (estimates), the ``rtl``
  check resting on random cycles for 259 points (run 034), the transform sequencer
  and crossbar on the free clock.


8 Faults found after the release
================================

The faults below were found in release 3.0 after its release run. The
RTL, constraints and layout of run 040 (commit aa0941d) mend F1 to F4,
and those of run 041 mend F5; after each the block was laid out once
more and signed off at the three clocks (README, section 5). Release
3.0's own layout keeps them.

======  ======================================================================
Fault   Description
======  ======================================================================
F1      A dropped block did not advance the block scalars: ``fdc_coef``
        formed c and Q only for a processed block, so the block after a
        drop predicted from one block too few (FDC specification, section
        8.2), and so did every block up to the next pilot update.
F2      More than 255 finished blocks waiting: the output unit's count of
        waiting blocks wrapped at 256, and an old block then came out with
        a newer block's words (FDC interface, section 3).
F3      A front-end reset next to a ``clk_fe`` edge that takes a word could
        set ``st_fifo_overflow``, which only a core reset clears: the flag
        sampled the FIFO's full compare while the write side's reset
        cleared its pointers with skew.
F4      The SRAM address and mask inputs were checked at the SDC's 1.5 ns
        by sign-off, where the specification holds the SRAM inputs to
        0.75 ns (section 15); the data inputs reached 1.235 ns at ss.
F5      A word driven on a ``clk_fe`` edge while a reset held the FIFO write
        side was written into slot 0, and the read side, cleared two core
        edges after the pin, could take it in place of the last word
        written before the reset; inside a configuration packet it set
        ``st_cfg_error`` (FDC interface, section 5).
======  ======================================================================
