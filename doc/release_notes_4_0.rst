.. ===========================================================================
.. release_notes_4_0.rst : FDC release 4.0, square derivative
.. ===========================================================================

=====================
FDC release 4.0 notes
=====================

Release 4.0 adds the square derivative ``fdc-sq``: release 3.0's RTL and
synthesized netlist (10.0 ns) laid out on a square outline of the same
die area, for a host chip whose slot for the block is square, with the
front end below it, the demodulator above it and the clock and test
controller to its west. It ships at the 100 MHz grade. Release 3.0's
three configurations keep their scripts and settings, and ``make
signoff`` checks that their base and ECO revision DEFs rebuild equal to
run 034's. The derivative is laid out and passes every sign-off check
but its own cell-area goal, so it is not signed off and release 4.0 is
not made (section 6).

1 Floorplan
===========

The macros keep R0 or MX, so their data pins stay on the long edges, and
four macros (2,732 um) do not fit the square's width. The floorplan
therefore stands four rows of two macros in two pairs that face a shared
channel (specification, section 19.1). Every bank reads into channel B,
so the crossbar spans about 1,500 um instead of 3,200 um, and the input
buffers and state macros read into channel A, under the loader and the
tracker lanes. The bands, pins and keep-outs are those of the plan; no
band, gap or macro was moved, because the first placement met the
period with margin and routed without overflow. The reading at the first
placement of the two paths that grow on the square is given in run 038:
weights to combiner +0.906 ns (3.0: +1.120 ns) and output stage to the
north pins +3.497 ns (3.0: +2.525 ns), at ss and 10.0 ns. The placer left
the row ends largely empty and packed the combiner into the middle gap
and the middle strip, which routes without overflow.

The state macros' write ports face the middle strip, while the tracker
lanes that write them stand in channel A. The placer first left those
write registers in the row ends, and each data input was reached by a
long met4 stretch that sign-off's antenna check failed (side-area ratio
up to 5,988 against 400, with no credit for the driver, where the
router allows 2,956). The registers that alone drive a macro input (328)
now stand fixed just outside the halo at their pins, with a buffer
beside each for its scan load (specification, section 19.3).

2 Clock tree
============

``clk_core`` enters at the middle strip, runs a trunk along it to the
middle gap and three spines (west row ends, middle gap, east row ends),
each with a tap per band, all nine hand cells from the pin; ``clk_fe``
runs down the west edge and along the south strip to one tap at its FIFO
(specification, section 19.2). The slew target of 0.27 ns at ss and
release 3.0's skew and port targets were written before the tree was
built. Three changes were needed to meet them on the routed extraction
(run 038): the ``clk_fe`` trunk around the input buffers instead of
across ``u_ib0``, sink clusters within 100 um (a leaf net reached a
macro clock pin 210 um down the middle gap at 0.29 ns), and a sizing
pass on the global routes for drivers over 0.20 ns by estimate, with the
trim run again after it (the extraction read 1.26 times that estimate).

The tree's balance moves with small changes of the placement. Of the
layouts made with the same tree scripts and another placement or route
setting (run 039), about half exceeded the 0.40 ns skew target at ss
(0.42 to 0.53 ns), mostly by one gated branch three builder levels
deeper than the rest, which the trim cannot speed up because its cells
are already the largest. A tree that places the gate copies at the top
of each tap was tried and was worse (1.69 ns): the builder does not pad
the shallower branches. This is the main open item of the derivative.

3 Power grid, spares and resets
===============================

The grid keeps release 3.0's plan on straps 2.5 mm long: met5 across the
whole width, fed at the west and east ends, 10 um every 50 um over the
channels and 5 um every 100 um elsewhere, and met4 every 50 um between
the macros. The project's estimate on the first placement gave a worst
drop of 0.33% per rail against 3% (``make sq-ir-estimate``, 40 mW of
logic spread by cell area). Spares (468 cells in 39 clusters) stand
along the bands over the whole width, in the row ends beside each macro
row and beside the control units, and the core reset tree runs from the
middle gap to each spine and band.

4 Closure by class
==================

The violations of the sign-off runs, by class, and the fix of each at
its cause are given in the table below (runs 038 and 039).

============================  ==========================================  ==========================================
Class                         Cause                                       Fix
============================  ==========================================  ==========================================
Antenna, met4 side area       write registers of the state macros in the  registers that alone drive a macro input
(1 to 3 macro inputs)         row ends, long met4 stretch to the pin      fixed at their pins; diodes at the pins
                                                                          did not help and were dropped
Slew at macro inputs          bank port-0 addresses across their row      30% slew margin in repair on global
(1.515 ns, limit 1.5 ns)      from channel B                              routes
Clock slew (0.274 to 0.29     long leaf nets to macro clock pins; a       sink clusters within 100 um; drivers
ns, target 0.27 ns)           trimmed buffer on a 350 um net              over 0.20 ns by estimate sized up
Clock skew and port skew      gated branches deeper than the rest;        trim to 0.03 ns after placement and on
                              scan chain ends among the port registers    the global routes
Register clock slew at tt     150 um clusters without the sink slew aim   100 um and 0.24 ns aim kept
(157.8 ps, limit 150 ps)      (trial t14)
Cell area (own goal)          clock tree +8,250 um2, macro input          open: 527,734 um2 against 523,400 um2
                              registers and repair over 3.0's             (section 6)
Reset spread (own check)      one reset driver feeds over 30 leaves in    open: 2.285 ns against 1.5 ns
                              channel B and the middle gap                (section 6)
============================  ==========================================  ==========================================

Setup closes with +0.320 ns and hold with +0.017 ns over both modes and
all three corners (run 039), and logic and clock take 34.06 mW on the
2.5 Msps workload against 34.3 mW. The drop is 0.34% per rail against
3%, a third of release 3.0's at 10.0 ns, as the plan expected of the
shorter straps. The area by cause (``make sq-area-growth``) and the power
by cause (``make sq-power-breakdown``) are in run 039.

5 Mutant 91
===========

Mutant 91 (``load_start`` stuck at 0 in the loader's step register)
reads slot 0 of the old half twice and ends the load a cycle late. At
13.0 and 12.5 ns run 2 catches it, because the next word is already in
the FIFO at the block end and its write meets the second read on one
macro address. At 10.0 ns a front-end cycle is 3.125 core cycles and the
FIFO never holds that word, so only the one-cycle longer schedule
remains, which no locked run checks to the cycle. The case
``back_to_back`` starts its sixth block in the schedule's first idle
cycle (3,957 core cycles after the fifth, with ``+seed=9``'s clock
phase), so a schedule one cycle longer drops the block and the testbench
fails on ``st_block_drop``. It runs as an extra run of ``fdc-fast`` and
``fdc-sq``, with ``make bench-load-start`` and its bad run in CI and
``make signoff``; the mutant check of ``fdc-fast`` then catches 16 of the
20 control mutants. The case depends on the seed (of seeds 1 to 12 only
1, 9 and 11 start the sixth block) and on the schedule's exact length,
which the specification gives only as about 3,950 cycles; a change of
either shows in CI. The locked runs are unchanged, and the run can join
them at the next release.

6 Runs and open items
=====================

The runs that decided something are given in the table below.

====  =======  ==============================================  ===============================================
Run   Commit   Runs                                            Result
====  =======  ==============================================  ===============================================
038   d3544c0  floorplan to route in steps, clock check on     +0.554 ns placed; slew 0.281 to 0.260 ns, skew
      to       the routed extraction, ``antenna`` and          0.401 to 0.356 ns; one to three macro inputs
      63d3e47  ``electrical`` on the way                       over the antenna rule until their registers
                                                               were fixed at the pins
039   63d3e47  ``signoff run`` of ``fdc-sq``, area trials,     29 passed, ``goals`` failed (529,847 um2,
      to       sign-off and own checks of the committed        then 527,734 um2); every own check passes but
      fb3e571  layout                                          the reset spread; no trial met area and clock
040   aa0941d  layout of the mended netlist in ``make          28 passed, ``goals`` open (524,882 um2); own
               signoff``, SRAM inputs held to 0.75 ns          checks fail on ``clk_fe`` (5.295 ns, skew
                                                               0.153 ns) and the reset spread (2.242 ns)
041   eb32f56  layout of the netlist with the FIFO's           29 passed, ``goals`` open (526,153 um2); own
               write-side mend in ``make signoff``             checks fail on ``clk_fe`` (4.806 ns, skew
                                                               0.126 ns) and the reset spread (1.916 ns)
====  =======  ==============================================  ===============================================

The items below are open.

* The cell area of the derivative is 526,153 um2 against its bound of
  523,400 um2 (0.53% over) on the mended netlist (run 041; run 040:
  524,882 um2), so its recorded figures stand for an open sign-off. Three
  layouts of run 039 (trials t4, t14 and w1) and two of run 040 (sink
  clusters of 150 um for both clocks, 522,465 um2, and for ``clk_core``
  alone, 523,326 um2) met the bound and missed the clock targets. A tree
  that balances by construction, with the gate copies at the same level as
  the free sinks' drivers and sized leaf drivers, would let the cheaper
  settings stand.
* On the mended netlist the ``clk_fe`` tree has 14 to 15 stages and reads
  4.806 ns of mean latency and 0.126 ns of skew at ss against 4.80 and
  0.10 ns (run 041; run 040: 5.295 and 0.153 ns). The FIFO's write
  pointer stood in the gap between the input buffers in run 040, about
  300 um above its entries in the south strip.
* The core reset tree of the derivative spreads over 1.916 ns at ss
  against 1.5 ns (run 041; run 040: 2.242 ns). Its regions should follow
  where the logic stands (the middle gap and channel B) rather than the
  clock spines.
* The tree's balance moves by 0.05 to 0.1 ns at ss with small changes of
  the placement or routing settings, so the skew target of 0.40 ns holds
  with 0.044 ns to spare (run 039).
* Hold closes with +0.018 ns at ff (run 041; run 040: +0.042 ns), less
  than the base layout's +0.102 ns.
* ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout laid out
  and signed off the derivative in runs 040 and 041, which wrote its
  figures with the others; no ``--release`` run was made. ``make handoff``
  wrote the derivative's views from run 041's layout and ``make
  sq-handoff-check`` passed; the hand-off
  abstract takes the macro grid's met5 straps over the outer macro rows,
  which stop short of both die edges, as obstructions without pin ends.
* The reading of the two growing paths uses the placed layout of the
  final floorplan (run 038), not the very first placement, whose reports
  were replaced.
