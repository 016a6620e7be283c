.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

=====================
FDC design review
=====================

The plan was reviewed against the requirements by readers who worked
concrete cases through it. Each finding that held is listed below with its
failing case, its severity, the fix now in the FDC specification and the
test or run that covers it. The result column names the run or commit
whose result it gives.

1 Findings
==========

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - The loader read branch 0's whole window before branch 1's. The
       writer of the next block reaches slot i at about cycle 40(i + 1),
       so slots 0 to 5 of branches 1 and 3 were overwritten before they
       were read, in every block.
     - serious
     - Both input buffers are read in step in {window index, branch bit}
       order, oldest half first (specification 6.1).
     - Bench run workload at the full rate against the model; assertion
       in ``fdc_input`` that no slot is written before the loader has
       read it.
     - passed (bench, commit 8a114c9)
   * - R2
     - A pilot inside one 128-sample block leaves the previous block's data
       in the first half of the pilot block's window, so Y is not H X.
     - serious
     - The pilot spans several blocks and the pilot block's window holds
       only pilot (specification 8.1, extended by R16).
     - Model check of convergence to a known channel; bench runs
       workload and delay.
     - passed (model checks and bench, commit 8a114c9)
   * - R3
     - A pilot phase taken from the block count slips after a core reset
       drops samples, and at every wrap of the counter.
     - serious
     - A synchronization packet reloads a pilot countdown; no update after
       a core reset until one arrives (specification 10.3).
     - Bench runs reset_core (reset, then resynchronization) and mmse
       (period change mid-stream).
     - passed (bench, commit 8a114c9)
   * - R4
     - A state cleared to P = 0 gives K of about 0.01 at the first pilot
       and weights 100 times too large; with q = 0 the filter never moves;
       a zero power sum divides by zero.
     - serious
     - Initial state h = 0, P = P0 (default the largest float); g = 0 where
       the sum is 0; P = K r (specification 8.3, 9).
     - Model check that the first estimate is close to z; bench runs
       workload (zero output before the first pilot) and q0.
     - passed (model checks and bench, commit 8a114c9)
   * - R5
     - A front-end reset after a header and one payload word left the
       parser waiting, so the next packet's words completed the old one.
     - serious
     - Both resets return the parser to a state that accepts a header only
       after a sample word; the check word covers the whole packet
       (specification 10.1).
     - Bench runs reset_fe and reset_core, and the stress run with resets
       inside packets.
     - passed (bench, commit 8a114c9)
   * - R6
     - The tracker's update and predict stages needed about 15.7 and 24 ns
       against about 10.5 ns per stage, and the stages summed to 9, not 10.
     - serious
     - Stages reallocated over all 10 cycles: P' and P' + r in parallel,
       a 31-entry reciprocal table, P = K r.
     - Placed timing at the slow corner with no tracker path failing;
       RTL assertion that the state write-back comes at most 10 cycles
       after its read.
     - passed (placed, run 000; routed sign-off, run 009: setup +1.304 ns)
   * - R7
     - 80 mW fed from the short ends through three 3 um met5 straps per
       rail drops about 3.4% at mid-length.
     - serious
     - Denser met5 over the central channel and sized met4 straps in the
       gaps, sized by the project's own drop estimate.
     - The project's drop estimate; signoff ir with sources only at the
       west and east ends of the met5 straps.
     - passed (own estimate 1.05%, run 000; signoff ir 0.69%, run 009)
   * - R8
     - With a 5-bit fraction, P + q returns P whenever q is below P / 64,
       so a prediction written back every block loses q.
     - minor
     - The stored state is the post-update estimate; each block predicts
       with c and Q kept at full precision (specification 8.2).
     - Model check over many blocks with a small q.
     - passed (model checks, commit 8a114c9)
   * - R9
     - After an overrun the dropped remainder left a 196-sample block
       between two ``dm_last`` markers.
     - minor
     - The rest of a late block is sent as zeros (specification 11).
     - Bench run overrun.
     - passed (bench, commit 8a114c9)
   * - R10
     - With 1/2 scaling per pass, a combined bin of 32767 + 32767j wraps
       in the inverse transform.
     - minor
     - Butterfly outputs saturate; the combiner limits each component to
       +/-23,170.
     - Bench run fullscale.
     - passed (bench, commit 8a114c9)
   * - R11
     - Not all port 1 pins face the channel: addr1[7:8] are on the bottom
       edge and addr1[2:6] low on the right edge.
     - minor
     - The read address of each macro also routes through the gap east of
       it.
     - Routed timing of the read-address nets.
     - passed (routed sign-off, run 009)
   * - R12
     - The butterfly had only a post-multiply adder, which suits the
       inverse (decimation in time) but not the forward transforms.
     - minor
     - A pre-adder with a bypass in the crossbar stage.
     - Bench runs against the model, forward and inverse.
     - passed (bench, commit 8a114c9)
   * - R13
     - Matched weights conj(H) advance a delayed path, so the inverse
       transform's last output samples wrap around to the oldest window
       samples (3 wrong samples per block for a 3-sample delay). A model
       written from the same plan repeats the error.
     - serious
     - The combined bin k is multiplied by (-j)^k, a 64-sample delay, so
       responses from -64 to +64 samples are correct (specification 9).
     - Model check against a time-domain reference with delays of +3
       and -3 samples; bench run delay.
     - passed (model checks and bench, commit 8a114c9)
   * - R14
     - A synchronization packet sent mid-block marked the next sample as a
       pilot start without restarting the block, so every pilot block's
       window was offset.
     - serious
     - A synchronization packet makes the next sample word sample 0 of a
       new block; the partial block is dropped (specification 10.3).
     - Bench run config (synchronization inside a block).
     - passed (bench, commit 8a114c9)
   * - R15
     - An asynchronously asserted front-end reset changed core registers
       and the FIFO read side inside their setup window, and the read side
       could see the jumped write pointer before the clear.
     - serious
     - The front-end reset reaches ``clk_core`` as a two-stage
       synchronized level acting as a synchronous clear; the write pointer
       takes four stages, so the clear comes first (specification 2.2).
     - Bench runs reset_fe and reset_both, and the stress run with resets
       in each cycle of a transfer.
     - passed (bench, commit 8a114c9)
   * - R16
     - Without a cyclic prefix, the first samples of a delayed path's
       pilot window are data, which leaks into the estimate (about -16 dB
       for a 3-sample delay).
     - serious
     - The pilot is sent over three blocks, its second half first as a
       cyclic prefix; the third block is the pilot block; the minimum
       pilot period is 3 (specification 8.1, 10.1).
     - Model check with delayed channels; bench run delay.
     - passed (model checks and bench, commit 8a114c9)
   * - R17
     - P0 was written to the state macros only after a core reset, when
       the configuration has its reset value, so a configured P0 never
       took effect.
     - serious
     - The macros are not cleared. Until the first pilot update after a
       core reset has written every bin, the tracker uses h = 0 and the
       active P0 in place of the read word (specification 8.3).
     - Bench run q0 (P0 = r, first gain 1/2).
     - passed (bench, commit 8a114c9)

2 Implementation review
=======================

The layout of the base revision was reviewed against the specification
and the reports of its runs. The findings are listed in the table below,
each with its fix and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - No.
     - Finding
     - Severity
     - Fix
     - Test or run
     - Result
   * - I1
     - The floorplan script sized the core from the synthesized cell area
       at 0.46, so taps, scan, tree and repair took the routed layout to
       48.2%, and the signed-off outline was not the frozen one.
     - serious
     - The core is the frozen 4,313 x 1,438 um, and strips, channel and
       gaps follow from it (specification 13). The floorplan check takes
       utilization from the placed cells, taps and macros of the DEF it
       reads, holds the core to the frozen outline and the die to the
       locked area goal.
     - ``check-floorplan`` (CI, placed layout) and
       ``check-floorplan-routed``; sign-off goal ``die_area_um2``.
     - passed (run 012: core 4,313.0 x 1,438.9 um, die 6.329 mm2, 45.8%)
   * - I2
     - The stock tree strung 23 levels along the channel from the west
       pin, for a mean ``clk_core`` insertion delay of 7.3 ns at the slow
       corner, with delay stacked to balance the five clock gates' wide
       subtrees.
     - serious
     - Designed top of the tree: trunk, one driver per column in the
       macro gaps, one per row, nine taps with a root buffer and a copy of
       each clock gate, local trees from the builder, roots balanced with
       delay cells; met3 and met4 tree nets at twice the spacing
       (specification 14).
     - ``check-clock-slew``: latency, skew and port-register spread at
       every corner against the tree targets, slew at every tree pin.
     - passed (run 012: 3.85 ns mean at ss, against 7.31 ns on run 009)
   * - I3
     - The router's setup slack read about 2.0 ns above sign-off's.
     - moderate
     - The flow's slack summary took the first path group's worst path
       (the reset recovery), not the worst over all groups. The flow now
       also estimates and extracts with the kit's maximum and minimum RC
       rules and cut resistances, as sign-off does, and times the reset
       bypass of the shift mode.
     - Correlation table of the worst 100 endpoints, router against
       sign-off (``scripts/slack_correlation.py``).
     - cause fixed; router 0.165 ns below sign-off, aim 0.15 ns missed (run 012)
   * - I4
     - Scan stitching could end a chain on a reset synchronizer's first
       stage; on the frozen outline it ended chain 1 on
       ``u_rst_core.meta`` and sign-off's crossing check failed.
     - serious
     - The stitching finds synchronizer stages by query and keeps them out
       of the last eight flops of every chain, one clock per chain; the
       floorplan check fails a layout or chain report that breaks either
       rule.
     - ``check-floorplan-bad`` and ``check-floorplan-routed-bad`` (chain
       ends and chain clocks); sign-off ``crossings``.
     - passed (run 012; run 012a failed before the fix)
   * - I5
     - Mutant 91 (loader step 0 issued twice) put an input-buffer read on
       the edge of a write to the same word, which the macro model
       answered with the old word, so it survived.
     - moderate
     - The project's own SRAM simulation model returns unknown data and
       fails the run when port 1 reads the word that port 0 writes at the
       same edge, on every macro.
     - Sign-off ``mutants``; the other survivors were read against the
       same question (testbench notes, section 8).
     - passed (29 of 30 mutants, 91 caught, commit 9e8ec49)
   * - I6
     - Cell area grew 35% from synthesis to routing, with no breakdown.
     - moderate
     - Growth by cause from the stage outputs (``make area-growth``). The
       0.10 ns hold margin stays: sign-off's hold slack fell up to 0.127 ns
       below the router's repair-time figure on run 009's endpoints. The
       setup repair that resizes cells on met paths was tried off and lost
       0.9 ns of WNS for no area, so it stays.
     - Area breakdown in the run record.
     - reported (run 012: +31.3%, hold cells 61)
   * - I7
     - The routed picture showed the power grid and little else.
     - minor
     - A small picture with the cells coloured by unit and no grid
       (``make unit-picture``).
     - README picture.
     - done (run 012 layout)
   * - I8
     - The worst functional path at 13.0 ns runs from ``dm_ready`` to
       ``u_output.dm_data[14]``, after a 45% input budget.
     - minor
     - Its cells and its slack at 13.0 and 12.5 ns are given in the
       specification (section 15); no RTL change.
     - Sign-off timing of both revisions.
     - given (runs 012 and 013)

3 Release 1.1 review
====================

The layout, constraints and run records of release 1.0 were read as a
hand-off, and the plan of release 1.1 was read once more against the
sign-off mechanics, the mission's bars and the way each figure is
measured. The findings of the hand-off reading (H) and of the plan
reading (V) are listed in the table below, each with its fix, the test
or run that shows it and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - H1
     - Placement put an inverter on the D input of
       ``u_fe_fifo.u_overflow_sync.stage[0]`` and a buffer between its
       stages. The reset synchronizers were fed through 4 to 11 repair
       buffers, up to 1.8 mm from their pins. The scan stitching found
       stages by register names.
     - serious
     - Every synchronizer of the RTL is placed as one group on free sites
       beside its source (register, or the pin's input buffer at the west
       edge) and fixed before repair; its stage nets are held from repair.
       The stitching takes the groups from the RTL hierarchy
       (specification, section 13.1).
     - ``check-sync`` (stage and source wiring, 20/40/150 um, resolution
       slack from sign-off) and ``check-sync-bad`` (a buffer between
       stages, a stage moved 100 um, a missing slack); sign-off
       ``crossings`` and ``electrical``.
     - passed: stages 12 to 20 um apart, 7 to 17 um from their sources, resolution slack 11.17 ns (clk_core) and 28.91 ns (clk_fe); the 1.0 layout failed 17 items (run 017)
   * - H2
     - The reset tree from ``rst_core_n`` was built by repair as buffer
       chains: depth 5 to 34, arrival spread 7.6 ns at ss.
     - moderate
     - A designed tree from the synchronizer's bypass mux, of the clock
       tree's shape: trunk, columns, rows and leaves of at most 16 pins,
       five buffers to every pin, held from repair; the front-end reset
       the same at its size (specification, section 14.1).
     - ``reset-tree`` (depth range at most 1, spread at most 1.5 ns at
       every corner; recovery and removal read from sign-off) and
       ``reset-tree-bad`` (a pin moved two buffers deeper).
     - passed: every core pin at depth 5 (1.0: 5 to 34), spread 1.15 ns at ss (1.0: 7.59 ns), recovery 7.79 ns, removal 0.68 ns at ff (run 017)
   * - H3
     - Release 1.0 grew 31% in cell area from synthesis to routing, with
       13,460 repair cells, and no power breakdown existed.
     - moderate
     - Area and power by cause (``area-growth``, ``power-breakdown``), then
       recovery from the largest causes: the SDC's 0.75 ns slew limit on
       every net, the clock drivers at the largest size, setup repair that
       sized every cell before routing. Each step's saving and slack cost
       is in the release notes.
     - ``power-breakdown`` and ``power-breakdown-bad`` (a row that cannot
       be read, a missing SRAM, a sum off by 0.2 mW); sign-off goals.
     - area met, 477,026 um2; power missed, 28.9 mW against 26.4 mW (runs 016, 017)
   * - H4
     - Release 1.0 had no spare cells for a metal-only change.
     - moderate
     - 396 spares in 33 clusters over the strips and the channel, inputs
       tied low, gates dont_touch, flops free and unclocked, none on a
       chain (specification, section 13.2).
     - ``check-spares`` and ``check-spares-bad`` (a floating spare input,
       a spare output driving a load); ``check-floorplan-routed-bad`` (a
       functional flop off its chain); ``equiv-routed``.
     - passed: 396 spares, none on a chain, every input tied, no output loaded (run 017)
   * - H5
     - The router's SPEFs read 2.9 to 6.3% more capacitance than
       sign-off's extraction, so a flat timing of the hand-off views did
       not see the signed-off slack.
     - moderate
     - The hand-off SPEFs are extracted as sign-off extracts them, in
       openroad on the routed DEF; the router's extractor missed the bar
       with every engine version and option tried (up to 0.33 ns at ss).
     - ``handoff-check`` (each SPEF timed as sign-off times it, within
       0.05 ns of sign-off's slack at the 100 worst setup and hold ends)
       and ``handoff-check-bad`` (every capacitance 5% up).
     - passed: every SPEF of both revisions within 0.000 ns of sign-off at the 100 worst ends; the 5% heavier SPEF fails (run 017)
   * - H6
     - The ECO rounds' repair path had never run on a signed-off layout,
       and hold repair never at all.
     - moderate
     - A trial of the rounds on a copy of the signed-off base at a
       shorter period, with the hold uncertainty of every clock raised on
       that copy alone (``make eco-trial``); hold repair pads only ends
       that miss.
     - ``eco-trial``, ``eco-trial-check-bad`` (a round with another
       uncertainty, a round 0 that meets hold), ``eco-trial-equiv``.
     - passed: at 12.0 ns and 0.19 ns, 34 setup and 219 hold ends repaired in one round, 2.4% touched, +1.0% area, proved equal (run 017)
   * - V1
     - A missed area or power target kept as a pending row makes every
       ``--release`` run fail.
     - serious
     - A release 1.1 target missed after three attempts keeps its goal
       without a bound and is stated in the README and the release notes.
     - Both ``--release`` runs; README and release notes.
     - power goal recorded without a bound; both release runs pass (run 018)
   * - V2
     - A shorter trial period fails only setup, so hold repair stays
       untried.
     - serious
     - The trial raises the hold uncertainty until a few hundred ends
       fail at round 0, and the record says so.
     - ECO trial rounds; its check's item ``exercised``.
     - passed: round 0 failed setup and hold, round 1 met both (run 017)
   * - V3
     - Dont_touch spare flops stop the tree builder, and the floorplan
       check required every flop on a chain.
     - serious
     - Spare gates are dont_touch, spare flops are free and unclocked;
       the check takes the spare list and still requires every functional
       flop on a chain.
     - ``check-floorplan-routed`` on the 1.1 layout and its bad layout
       with a functional flop off its chain.
     - passed; the bad layout fails ``chain cover`` (run 017)
   * - V4
     - Absolute caps on the ECO revision leave no room for the 2% growth
       that the mission allows.
     - serious
     - The area goal binds the base; the ECO revision is bounded by the
       ECO check's 2% and its figures are recorded without a bound.
     - ECO check's area item and the rounds table.
     - ECO revision needed no change: 0% growth, 0 touched (run 017)
   * - V5
     - Pin-fed synchronizers cannot take D straight from a pin, since
       sign-off requires a buffer behind a switching port.
     - serious
     - The source of a pin-fed synchronizer is the port's input buffer,
       and the group stands beside its pin.
     - ``check-sync`` with sign-off's ``electrical`` passing.
     - passed, with sign-off ``electrical`` passing (run 017)
   * - V6
     - A 2%-of-period tolerance (0.25 ns) on the hand-off SPEF is wider
       than release 1.0's router error of 0.165 ns.
     - minor
     - Within 0.05 ns of sign-off's slack at the 100 worst ends.
     - ``handoff-check`` and its bad SPEF.
     - passed, and the bad SPEF fails (run 017)
   * - V7
     - An own script for recovery and removal slack would repeat
       sign-off's timing.
     - minor
     - Those slacks are read from sign-off's report; the own script
       measures only depth and spread.
     - Reset tree record of the 1.1 run.
     - reported in the specification, section 14.1 (run 017)

4 Release 1.2 review
====================

The plan of the release 1.2 metal stepping was read against the sign-off
mechanics, the locked testbench and the way a metal-only change is made
and proved. Its findings (W) are listed in the table below, each with its
fix, the test or run that shows it and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - W1
     - A change to a symmetric output range could not be tested: the
       combiner limits each component to +/-23,170 and the inverse halves
       per pass, so -32768 is never sent and the change's mutants could
       never be killed.
     - serious
     - That change is dropped. The first change is a parser check: a
       configuration packet whose a is 0 is malformed.
     - The config case with an a = 0 packet (``st_cfg_error`` set, the
       active configuration kept), and the fault that removes the check.
     - passed: the config run passes on the stepping and the fault fails it (run 022)
   * - W2
     - The locked testbench reads ``tests/cases/NAME`` and allows twelve
       runs, all in use, so the stepping's RTL would be judged against the
       1.1 expected outputs, and new cases would need more runs.
     - serious
     - The patched model writes the stepping's cases into the build, and
       the stepping's runs reach them by case name; the new scenarios are
       folded into regenerated existing cases.
     - The stepping's bench, gate simulation, coverage and mutants on the
       patched RTL with regenerated expectations.
     - passed: 12 of 12 runs, gate simulation 24 of 24, coverage 98.96% of lines, mutants 29 of 30 and 16 of 20 (run 022)
   * - W3
     - Synthesis keeps register polarity, so a reset value of 0x160 would
       map to set flops in the resynthesized netlist while the die keeps
       reset flops; equivalence pairs registers by name and would fail.
     - serious
     - The patched RTL stores q XOR 0x160 in ``cfg_q``, which keeps its
       name and its reset to 0, and reads it through inverters.
     - Sign-off ``equiv`` and ``rtl`` of the stepping.
     - passed at 13.0 and 12.5 ns (run 022)
   * - W4
     - Antenna repair in the base flow inserts diodes and the route stage
       places fill again; either breaks ``base_layers`` and the stepping
       is no longer metal-only.
     - serious
     - The stepping adds, moves and removes no cell, fill included; the
       changed nets are routed below met4 with every other wire held, and
       the stage stops unless the antenna check is clean.
     - Sign-off ``frozen`` (``base_layers``) and ``antenna`` of both
       stepping configurations.
     - passed at 13.0 and 12.5 ns: 0 cells added, moved or removed, met4 to via4 unchanged (run 022)
   * - W5
     - A checksum of the rebuilt 1.1 GDS never matches, because the GDS
       carries dates in its record headers, so the stepping would stop
       before the patch on every rebuild.
     - serious
     - The rebuilt base is compared by the routed DEF's checksum, taken
       from a clean build of the release commit and written into the run
       record; the GDS is compared by layer.
     - ``stepping-base-check`` on a clean rebuild and
       ``stepping-base-check-bad`` (one cell moved by 5 nm).
     - passed on the clean rebuild, and the changed DEF fails (runs 020 and 022)
   * - W6
     - The spare check fails any spare whose output drives a load, and a
       locked frozen reason left no room for the reason of a project's
       except entry.
     - minor
     - The spare check takes the list of used spares: used spares must
       have every input driven by logic and the output loaded, the others
       stay tied and free. The lock holds no frozen reason.
     - ``stepping-check-spares`` and ``stepping-check-spares-bad`` (a used
       spare left off the list).
     - passed with 10 used spares, and the list without the mux2 fails (run 022)

5 Release 2.0 review
====================

The plan of release 2.0 (clock gates in the RTL for power, on a new base
of both speed grades with the stepping's two changes in the RTL) was read
against the designed clock tree, the power and area figures of release
1.1, the lock and the project's own checks. Its findings (X) are listed in
the table below, each with its fix, the test or run that shows it and its
result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - X1
     - Gates placed beside their flops get no tree, and the designed tree
       copies every gate to each tap where it has registers, with balance
       cells ahead of each copy. A copy costs about 20 uW, more than an
       8-bit group at half duty saves, so small groups would add power.
     - serious
     - The gates follow the tap-copy scheme. A group is gated only where
       its saving clears its copies' cost with margin, on unit enables
       that span few taps. Balance cells of an early gate copy go below
       the copy. Enable paths are timed from the copy's clock pin.
     - Clock-gate inventory with each gate's saving and cost; gating and
       setup checks of both revisions; clock slew, skew and latency on
       the gated branches.
     - passed: every new gate clears its cost (net 59 to 989 uW, run 024); gating and setup checks pass at both periods, worst enable slack +2.549 and +2.064 ns; tree targets met at every corner (run 026)
   * - X2
     - A 26.4 mW bound on both revisions is not budgeted: the same layout
       reads 1.9% more at 12.5 ns, and ECO rounds only add cells.
     - serious
     - The bound stays on both configurations. The base aims at about
       25.9 mW less a reserve for ECO cells, checked from the inventory
       before the final layout.
     - Power goal of ``fdc`` and ``fdc_eco`` in the ``--release`` runs.
     - passed: 23.89 mW at 13.0 ns and 24.19 mW at 12.5 ns (runs 026 and 027)
   * - X3
     - The lock's cases follow release 1.2's function, so CI fails on lock
       until C1, C2 and the new cases land, and that landing breaks the
       stepping's patches in ``make ci``. A sign-off run at the 1.1 or 1.2
       release commit stops at lock.
     - serious
     - C1 and C2 in RTL and model, the cases written again and the
       stepping taken out of ``ci`` and ``signoff`` in one commit. The
       README says how 1.1 and 1.2 rebuild and that their sign-off now
       stops at lock.
     - CI of the landing; README.
     - passed: commit 5c964fa alone failed the parser's unit testbench, which still expected q to reset to 0, fixed in ded3cd3; CI passed at cb21025 and e71c4ec
   * - X4
     - Removing recirculation muxes lowers the area, and 1.1 placed only
       about 17,000 um2 above the floorplan check's 45% floor.
     - serious
     - Utilization is read from the first gated synthesis and placement;
       no cell is added to hold it.
     - Floorplan check on the 2.0 layout, and once on a bad input.
     - passed: synthesized 43.9% and placed 45.1% of the core, read from the first gated layout (run 025), no cell added; the damaged layout fails the check (run 026)
   * - X5
     - The area-growth table found gate copies by their top-level name
       only and stops on a cell it cannot classify.
     - minor
     - The table takes gate copies inside units too.
     - ``make area-growth`` on the 2.0 layout.
     - passed: the table classifies every cell of the 2.0 layout, 17,987 um2 of clock tree (run 026)
   * - X6
     - The ECO trial's period and hold uncertainty were set on 1.1's base.
     - minor
     - Set again on the 2.0 base so that setup and hold repair both run
       within the bars.
     - ECO trial of 2.0.
     - passed: 12.2 ns and 0.18 ns, 17 setup and 144 hold ends at round 0, 1.75% touched and 0.70% growth in round 1 (runs 025 and 026)
   * - X7
     - The ECO configuration freezes the netlist, which holds only if the
       rounds change nothing.
     - minor
     - If the rounds change the layout, the frozen table takes its
       changed-layout form.
     - Sign-off ``frozen`` of ``fdc_eco``.
     - passed: the rounds touched nothing, so the netlist form stands (run 026)
   * - X8
     - The inventory's power came from run 017, whose table the tree can
       no longer make once the RTL changes.
     - minor
     - The power by register comes from the layout of the first landing
       (C1 and C2 in, no new gate), with its generator committed.
     - ``runs/024-register-power.txt`` and ``scripts/register_power.py``.
     - passed: 1,832 registers on the free core clock, 6.69 mW, from the layout of commit 5c964fa (run 024)
   * - X9
     - The bench and cases are locked, so a mutant that survives in the
       new enable logic cannot get a new test before release.
     - minor
     - Enables are kept to one expression a gate, the mutant draw runs on
       the first gated RTL, and a survivor is listed as a miss.
     - Mutant results of 2.0.
     - passed: 29 of 30 and 16 of 20, two enable mutants drawn, one caught and one equivalent; survivors listed as misses in the testbench notes

6 Release 3.0 review
====================

The plan of release 3.0 (a 10.0 ns speed grade on release 2.0's footprint,
one layout signed off at 13.0, 12.5 and 10.0 ns) was read against the
locked limits and testbench, the specification, the release 2.0 records
and the project's own checks. Its findings (Y) are listed in the table
below, each with its fix, the test or run that shows it and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - Y1
     - The locked workload streams at 16.64 front-end cycles a word,
       5,120 core cycles a block at 13.0 ns but 6,656 at 10.0 ns, so the
       10.0 ns power would be measured at 1.92 Msps, not the grade's
       2.5 Msps, and a bound on it could not fail.
     - serious
     - The model writes the case ``workload_fast`` at 12.8 front-end
       cycles a word. ``fdc-fast`` measures power on it against 34.3 mW,
       and the bench runs it as an extra run that compares every word.
     - ``fdc-fast`` power goal; ``make bench-fast`` (word compare and
       block cycles) and its bad run at 13.0 ns.
     - passed: 32.61 mW at 10.0 ns on the 2.5 Msps workload against 34.3 mW; the extra run compares every word at 4,096 block cycles, and the same stream at 13.0 ns fails (run 034; run 032: 32.27 mW)
   * - Y2
     - The synchronizer check's 10 ns resolution slack cannot hold at a
       10.0 ns core clock, where a wire-only stage pair has about 8.3 ns,
       or passes only on the 13.0 ns report.
     - serious
     - The limit is restated to 6.0 ns from an MTBF estimate of each
       crossing with the flop's resolution constant from circuit
       simulation, and the check runs on each configuration's own timing.
     - ``make check-sync-configs`` on the three configurations;
       ``make sync-mtbf-bad-base``; ``make flop-resolution`` (run 029).
     - passed: every stage pair of the three configurations has at least 6.0 ns (least 8.106 ns at 10.0 ns, block MTBF 3.8e28 years, run 034), the stages stand at most 15.6 um apart (limit 25 um), and the bad inputs fail; run 032 failed the placement part on two write-pointer stages 28.5 and 46.8 um apart, which the placement fix of run 033 closed
   * - Y3
     - A 26.4 mW bound at 13.0 and 12.5 ns on a layout closed at 10.0 ns
       leaves little room once repair and added registers take their
       share.
     - serious
     - A power budget by cause (specification, section 18.2), aimed near
       25.6 mW at 13.0 ns; long stages restructured before cells are
       upsized, and a restructure kept only where it lowers power and area
       against repair.
     - Power goals of ``fdc`` and ``fdc-eco``; power by class against 2.0
       (release 3.0 notes).
     - passed: 25.51 mW at 13.0 ns and 25.83 mW at 12.5 ns against 26.4 mW (run 034, and run 035 with the release bars; run 032: 25.26 and 25.58 mW); the combiner's restructure was dropped for costing 0.54 mW and 42,390 um2 more than repair
   * - Y4
     - An early sign-off judges constraints, not slack, and the gate copies
       exist only after the tree step.
     - minor
     - The trial is laid out through the tree in its own build folder,
       without setup repair, and timed by the project's own script.
     - ``make path-table`` (run 028a, ``runs/028-fast-trial-paths.txt``)
       and its bad input.
     - passed: the 2.0 RTL missed at 974 endpoints (worst -1.859 ns) without repair, 255 after the re-pipelining; a cut row fails the table (runs 028 and 030)
   * - Y5
     - A survivor in a re-pipelined unit cannot get a test before release,
       since the bench is locked.
     - minor
     - The re-pipelined units keep what the bench observes; the draw runs
       on the first re-pipelined RTL; a missed bar is reported.
     - Mutant results of 3.0.
     - passed: 27 of 30 and 16 of 20 on the first re-pipelined RTL and the recorded one; two new survivors listed as misses in the testbench notes
   * - Y6
     - ``dm_ready`` missed by about 0.4 ns at 10.0 ns, and added output
       stages could exceed the testbench's limit of 16 words in flight.
     - minor
     - A two-word skid buffer takes ``dm_ready`` into registers through one
       gate, with the interface unchanged; a cut block keeps at most 10
       words in flight.
     - ``fdc-fast`` port timing of ``dm_ready``; the locked backpressure
       and overrun runs; the output unit's testbench and its bad skid
       buffer.
     - passed: dm_ready +1.662 ns at 10.0 ns (run 034; run 032: +1.174 ns); backpressure and overrun pass at 13.0 and 10.0 ns with at most 10 words in flight; the output unit's testbench fails on a broken skid buffer

7 Release 3.0 record review
===========================

Release 3.0's records (runs 032 to 035), README, release notes and layout
picture were read once, and the plan that finishes the release was then
read against the case generator, the locked testbench and the block
schedule. Z1 to Z4 come from the first reading, Z5 to Z8 from the second.
The findings are listed in the table below, each with its fix, the test or
run that shows it and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - Z1
     - The case ``reset_both`` reset both domains 80 words (41.65 us)
       after the fourth block's last sample word and marked that block as
       cut. At 13.0 ns that is 3,205 core cycles into the block, at
       10.0 ns 4,165, after ``dm_last`` at 4,096, and the testbench stops
       on "dm_last of a block with no marked 128th sample word" (run 035;
       release 2.0's RTL fails the same way).
     - serious
     - The case left the lock until release. The generator writes it so
       that the resets cut the block at every grade (73 words), and keeps
       the old case as ``reset_both_late`` for 13.0 and 12.5 ns.
     - The twelve locked runs at 13.0, 12.5 and 10.0 ns; ``fdc-fast``
       with ``--release``; ``make bench-late-reset`` and its bad run at
       10.0 ns.
     - passed: the twelve locked runs pass at 13.0, 12.5 and 10.0 ns on the new case, and the late case passes at 13.0 ns and fails at 10.0 ns on that message (run 036); ``fdc-fast`` SIGNOFF PASS with ``--release`` from a clean checkout (run 037), as run 035 had failed
   * - Z2
     - The clock tree's skew targets (0.55, 0.30 and 0.20 ns at ss, tt
       and ff) stood far above the measured 0.315, 0.159 and 0.099 ns, so
       a 0.2 ns regression would pass.
     - minor
     - Targets restated to 0.40, 0.25 and 0.17 ns (FDC specification,
       section 14): 4% of the 10.0 ns period at ss, 0.085 ns above the
       release layout and 0.052 ns above a second placement of the same
       netlist (run 033); tt and ff at the larger of the two layouts'
       ratios to their ss skew.
     - ``make check-clock-slew`` on the release layout; ``make check-clock-skew-bad`` (the root buffer behind the middle north copy of ``u_bank0``'s port gate a ``clkbuf_8`` instead of a ``clkbuf_16``, timed on the routed extraction).
     - passed: 0.315, 0.159 and 0.099 ns on the release layout; the edited layout fails at 0.439 ns at ss, which the old 0.55 ns target would have passed (run 037)
   * - Z3
     - The worst clock slew at ss is 0.294 ns against 0.30 ns, on
       wire-limited nets (the middle north row's leaf net of 546 um, the
       ``clk_fe`` tap's first-level net, ``trunk_3``). A second placement
       routed one builder net to 0.314 ns (run 033).
     - minor
     - Listed as open, with its fix for the next layout: a split with an
       added buffer and a new balance. The 3.0 layout is not changed for
       it.
     - README and release 3.0 notes.
     - listed in both; 0.294 ns at ss on the release layout (run 034, run 037 rebuilt the same layout)
   * - Z4
     - The integration notes' port table was regenerated from the
       sign-off timing table by a script that was not committed.
     - minor
     - ``make port-table`` writes the table from the sign-off reports of
       ``fdc`` and ``fdc-fast`` with a committed generator, and the table
       names the run it reads.
     - ``make port-table``; ``make port-table-bad`` (a report without the
       ``dm_ready`` rows).
     - passed: the table of run 037's reports, which it names, gives run 034's figures; the generator refuses a report without the ``dm_ready`` rows (run 037)
   * - Z5
     - A reset point past the forward transforms at 13.0 ns leaves at most
       about 400 cycles to ``dm_last`` at 10.0 ns, and 64 words would put
       the slower grades' reset in the forward transforms, where
       ``reset_core`` already resets, losing the reset in
       track-and-combine.
     - serious
     - 73 words: with run 10's ``+reset_delay=5`` the core reset comes
       2,925, 3,042 and 3,801 core cycles after the word at 13.0, 12.5 and
       10.0 ns (track-and-combine, track-and-combine, inverse transform),
       about 294 cycles before ``dm_last`` at 10.0 ns, with the latency of
       4,096 cycles stated in the specification (section 6).
     - The case's docstring; run 10 at the three periods with a monitor of
       the control state at the reset.
     - passed: the control unit was in its combine run state at 13.0 and
       12.5 ns and its inverse run state at 10.0 ns when the reset came,
       and the block's 128 words were abandoned at each (run 036)
   * - Z6
     - A check that every case holds at all three grades would fail on the
       cases valid at one grade by design (the two 2.5 Msps cases, the
       kept late case), and the model's test writes every case, so CI
       would fail.
     - serious
     - The generator keeps a table of the grades of each case beside its
       word interval and checks each case at its own grades; the late case
       asked for at 10.0 ns is the bad input.
     - ``make model-test`` in CI (every case written and checked);
       ``make cases-grade-bad``.
     - passed: every case written at its grades; the late case at 10.0 ns
       refused, the reset coming up to 4,288 cycles after the word (run 036)
   * - Z7
     - The model cannot know the run's ``reset_delay`` or the latency under
       random ``dm_ready``, so a two-sided check cannot be decided.
     - serious
     - The check takes the latest time the testbench can apply each reset
       (the end of its gap and one front-end cycle) against the latency
       with ``dm_ready`` high. The other side holds by construction (a
       66.6 us window against a 53.2 us latency at 13.0 ns) and is stated
       in the generator and the model notes.
     - ``make model-test``; ``make cases-grade-bad``.
     - passed: the new case's latest reset is 3,925 cycles after the word
       at 10.0 ns, 170 before ``dm_last`` (run 036)
   * - Z8
     - After the rewrite ``reset_both_fast`` (80 words at 2.5 Msps) is no
       longer ``reset_both``'s stream, and five places described it so.
       The mutant figures of 27 of 30 and 16 of 20 were the release
       notes', not run 034's record.
     - minor
     - The texts call it the late case's twin. Mutant figures are
       compared for the same configuration and set of runs.
     - The generator, ``fdc-fast``'s configuration, the power checks' make
       include, the testbench notes and the release 3.0 notes; the mutant
       figures of runs 034, 036 and 037.
     - passed: the five places call it the late case's twin; the draw gives 27 of 30 and 16 of 20 at 13.0 and 12.5 ns as in run 034, and 27 of 30 and 15 of 20 at 10.0 ns with and without the extra runs (runs 036 and 037), mutant 91 being the new survivor there

8 Release 4.0 plan review
=========================

The plan of the square derivative (specification, section 19) was read
once against the requirements, the macro's pin edges and release 3.0's
figures. The band stack, pin pitches, utilization, drop and the loop
distances were recomputed and held. Two paths were expected to grow
(weights to the combiner in the end columns, the output stage to the
north pins) and were read at the first placement (run 038). The
findings are listed in the table below, each with its fix, the test or
run that shows it and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - AA1
     - One set of layout scripts for both layouts would rebuild release
       3.0's tree and grid with other cells and places, so 3.0's routed
       DEF would move from run 034's and the ECO revision's script would
       run on another database; left at 3.0's values, the square would
       get a tree that reached 0.294 ns, not 0.27 ns.
     - serious
     - Release 3.0's scripts and settings are frozen. The derivative has
       its own floorplan, grid, placement, clock tree and routing files
       (``flow/sq/``), which call 3.0's procedures; the flow takes the
       stage scripts as variables whose defaults are 3.0's, so 3.0's
       stage keys are unchanged.
     - ``make check-release-3-defs`` from a clean checkout of release
       3.0's RTL: the base and ECO revision DEFs against run 034's
       SHA-256 (both 2aa50734..., since the ECO rounds touch no cell at
       12.5 ns), and its bad input with one cell moved one site.
     - passed at commit cff5883 in a clean clone (run 040): both DEFs matched run 034's SHA-256 and the moved cell failed. The mended RTL of run 040 gives another layout, so ``make signoff`` no longer runs the check, which holds for commits up to cff5883
   * - AA2
     - Skew targets restated from the new tree cannot fail, and the
       extra skew would come out of the banks' 5.0 ns read window.
     - minor
     - The square's slew target (0.27 ns at ss) and release 3.0's skew
       and port targets were written in the specification before the
       tree was built and are not loosened. The latency targets of the
       square were written from the first routed trees (run 038), with
       about 6% above their means.
     - ``make sq-check-clock-slew`` on the derivative's routed
       extraction, and ``make sq-check-clock-skew-bad``: the clock
       buffer above the latest butterfly registers (middle spine,
       channel B copy of their gate) made a ``clkbuf_2``.
     - passed (run 039): slew 0.257 ns at ss, skew 0.356, 0.204 and 0.147 ns, port registers 0.162, 0.106 and 0.073 ns; the fault read 0.734 ns and failed. Failed on the mended netlist (run 040): ``clk_fe`` 5.295 ns of mean latency and 0.153 ns of skew at ss against 4.80 and 0.10 ns, while ``clk_core`` met its targets; the fault, moved to the buffer above the latest ``clk_core`` group, is not reached; listed in ``signoff/pending``
   * - AA3
     - The first limits draft froze only the ports, so a wrong band
       height or a swapped R0/MX would pass both the placement and the
       check.
     - minor
     - ``fdc_sq.limits.toml`` freezes ports, pins, pin order and outline
       against the derivative's footprint (``signoff/footprint/fdc_sq.def``,
       cut from run 038's routed layout by ``make sq-footprint``). The
       floorplan and scan check holds the square to the figures of
       section 19 (``--layout square``), not to the file that placed it.
     - ``fdc-sq``'s ``frozen`` check and ``make sq-frozen-footprint-bad``
       (``fe_valid`` moved one track); ``make sq-check-floorplan-bad``
       and ``sq-check-floorplan-routed-bad`` with ``u_bank2`` turned
       from MX to R0.
     - passed (run 039): ``frozen`` passed and failed on the moved pin; both floorplan bad inputs failed on ``u_bank2``'s orientation
