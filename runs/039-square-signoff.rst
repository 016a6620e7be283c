.. ===========================================================================
.. 039-square-signoff.rst : sign-off of the square derivative
.. ===========================================================================

==============================================================
Run 039: sign-off of the square derivative and the area trials
==============================================================

The layout of run 038's last step (commit 63d3e47) went through
``signoff run signoff/fdc_sq.toml`` in the working checkout (23 minutes).
Every check passed but ``goals``: the cell area was 529,847 um2 against
the derivative's own bound of 523,400 um2 (release 3.0: 516,117 um2).
Setup slack was +0.312 ns, hold +0.022 ns, and logic and clock power
34.16 mW at 2.5 Msps against 34.3 mW.

.. code-block:: text

   SIGNOFF FAIL fdc-sq (not signed off): 29 passed; failed: goals
   fail cell_area_um2: 5.2985e+05 (at most 5.234e+05)

The growth over release 3.0, by cause (``make sq-area-growth``), was in
the clock tree (+8,250 um2: nine hand levels, eleven taps, sink clusters
within 100 um), setup repair (+860 um2 net), macro input diodes and
antenna repeaters (+2,160 um2), the scan buffers at the macro input
registers (+1,640 um2) and hold cells (+710 um2).

Area trials
-----------

Each trial below is a full pass from floorplan to route with one or two
changes to run 038's last step, judged by the routed cell area, the
clock check on the routed extraction (targets 0.40 ns skew for
``clk_core`` and 0.10 ns for ``clk_fe`` at ss) and, where noted,
sign-off's ``antenna`` and ``electrical`` checks. The trial scripts were
working copies and are not committed.

=====  ==================================================  ==========  ==========  ========  ============================
Trial  Change                                              Cell area   clk_core    clk_fe    Result
=====  ==================================================  ==========  ==========  ========  ============================
i      no macro input diodes; ``clk_core`` without sink    525,891     0.422       0.130     skew over
       clusters or sink slew aim
t1     ``clk_core`` clusters 200 um, no diodes             524,322     0.388       0.075     slew 0.283 ns over 0.27
t2     ``clk_core`` clusters 150 um, no sink slew aim,     524,339     0.363       0.062     all clock targets met;
       no diodes                                                                             antenna, electrical pass
t3     t2, ``buf_1`` scan buffers, antenna repair by        528,614     0.345       0.066     diodes take 3,060 um2
       diodes only
t4     t2, scan buffers only where the scan load lies      520,736     0.438       0.107     skew over
       over 60 um off
t5     t4, ``clk_fe`` trim on the global routes            520,741     0.435       0.131     skew over
t10    t5, gate copies on the row driver and free sinks    523,911     1.689       0.082     gated branches 1.5 ns early
       behind a tap cell of their own
t12    t2, few-cell setup repair at placement              517,745     0.492       0.094     setup -0.589 ns
t7     t3 with 30% antenna margin, repair as before        527,039     0.351       0.072     met
t11    t7 with 15% antenna margin                          526,130     0.353       0.063     met
t14    t2 with 15% antenna margin (commit 707ec4b)         523,396     0.361       0.062     met; sign-off ``clocks``:
                                                                                             157.8 ps at tt, over 150
w1     t14, ``clk_core`` sink slew aim, scan buffers       519,457     0.435       0.120     skew over
       over 60 um only
a2     run 038's tree, t14's routing (commit fb3e571)      527,734     0.356       0.076     met; sign-off below
r1     a2, core reset tree over five columns instead of    523,112     0.300       0.113     ``clk_core`` port registers
       the three spines                                                                      0.211 ns, ``clk_fe`` over
r2     r1 with reset leaves of at most 12 pins             527,351     0.439       0.192     reset 1.77 ns; skew over
r3     a2, core reset tree over seven columns              524,838     0.505       0.175     reset 1.47 ns; skew over
=====  ==================================================  ==========  ==========  ========  ============================

Only t14 met the area bound with every clock target, by 4 um2, and
sign-off failed it on two register clock pins at the typical corner
(157.8 ps against 150 ps), which the sink slew aim of run 038 had kept
down. Every trial that removed scan buffers (t4, t5, w1) left ``clk_fe``
over its skew target; the fixed write registers of the input buffers
then stand among the FIFO registers in the south strip. Setup repair
with few cells at placement (t12) could not close the placed paths. A
tree with the gate copies on the row drivers (t10) made the gated
branches early by 1.5 ns, which the trim could not take up.

The committed layout is a2: run 038's tree settings, no macro input
diodes (the registers at the pins alone clear the antenna check) and a
15% antenna margin. Its sign-off (working checkout, 30 minutes beside
other runs) failed ``goals`` on the cell area alone, and ``record``
because no figure of ``fdc-sq`` is recorded yet:

.. code-block:: text

   SIGNOFF FAIL fdc-sq (not signed off): 29 passed; failed: goals, record
   fail cell_area_um2: 5.2773e+05 (at most 5.234e+05)
   setup_slack_ns=0.32038 hold_slack_ns=0.017031 logic_clock_power_mw=34.06 power_mw=118.47
   ir_drop_pct=0.343 die_area_um2=6.3376e+06 bench_block_cycles=4096

Every own check of ``fdc-fast`` then ran on the derivative's layout and
this sign-off folder (``make sq-signoff-checks``) and passed, with each
bad input failing as it must, except ``reset-tree``: the core reset's
spread at ss is 2.285 ns against 1.5 ns. Its latest pins hang on the
middle spine's channel B driver, which feeds over 30 leaf buffers,
because channel B and the middle gap hold the butterflies and the
combiner. Trial r1 spread the core reset over five columns, which brought
the spread to 1.56 ns on the router's extraction, moved the cell area
under the bound (523,112 um2), and left the clock's port registers and
``clk_fe`` over their targets; seven columns (r3) met the spread
(1.47 ns) and missed both the area and the clock targets. The clock check of a2 on the routed
extraction is given in the table below.

==============  ===================================  ========  ========  ========
Clock           Figure (target)                      ss        tt        ff
==============  ===================================  ========  ========  ========
both            Worst clock slew (0.27 ns at ss)     0.257 ns  0.164 ns  0.121 ns
``clk_core``    Mean latency                         4.964 ns  2.765 ns  1.843 ns
``clk_core``    Skew (0.40, 0.25, 0.17 ns)           0.356 ns  0.204 ns  0.147 ns
``clk_core``    Port registers (0.20, 0.12, 0.08)    0.162 ns  0.106 ns  0.073 ns
``clk_fe``      Mean latency                         4.387 ns  2.477 ns  1.660 ns
``clk_fe``      Skew (0.10, 0.06, 0.04 ns)           0.076 ns  0.045 ns  0.026 ns
==============  ===================================  ========  ========  ========

The skew fault (the buffer above the latest butterfly registers made a
``clkbuf_2``) read 0.734 ns and failed the check. Not run in this run:
``make signoff`` as a whole, the record run and the release bars, which
wait for the cell area.
