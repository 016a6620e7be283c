.. ===========================================================================
.. 004-timing-signoff.rst : first timing sign-off checks
.. ===========================================================================

=====================================
Run 004: first timing sign-off checks
=====================================

The first routed layout built by ``make gds`` (run 004a) was judged with
``signoff run signoff/fdc.toml --only
crossings,structure,sdc,constrained,exceptions,slack,clocks,electrical``.
Four checks failed. Three were fixed in the flow and judged again in run
004b with ``--only exceptions,clocks,electrical,slack``.

1 Failures
==========

The report lines of run 004a were::

    FAIL  crossings    8 of 9 items passed
          fail reset/rst_core_n: rst_core_n to u_rst_core.meta: stage 1 of 2 (u_rst_core.meta)
          must feed one flip-flop of its own clock and nothing else, and feeds scan_out[1], u_rst_core.held
    FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 4 pins over; worst u_fe_fifo._1866_/S 1.066 ns (at most 0.75)
    FAIL  clocks       14 of 16 items passed
          fail slew/func/tt_025C_1v80: 153.15 ps (at most 150), u_bank1.wr_data_q[7]$_DFFE_PP_/CLK; 38 of 7063 pins over
    FAIL  exceptions   2 of 3 items passed
          fail reasons: 8 of 14 exceptions have no reason

2 Diagnosis and fixes
=====================

Exceptions. The four crossings of the input FIFO had one comment over
eight lines. Each ``set_max_delay`` and ``set_false_path -hold`` now has a
comment of its own.

Clock slew. The tree was built for 0.22 ns at the slow corner, which gave
up to 153 ps at the typical corner. It is now built for 0.18 ns. The SDC
limits every clock path to 0.30 ns (``set_max_transition -clock_path``).

Slew on ``scan_mode``. The layout mode holds ``scan_mode`` at 0 by case
analysis, and the repair skips a net under case analysis, so the single
``buf_2`` that the placement stage puts on ``scan_mode`` drove the reset
bypass muxes across the block. The tree and routing stages now lift the
case analysis around ``repair_design``.

Crossings. Scan chain 1 ends on ``u_rst_core.meta``, the first stage of
the core reset synchronizer. Its data input is the constant 1, which
comes from a tie cell. The stitching step tests a chain's last flop for a
synchronizer first stage by the start points of its data input, and takes
the tie cell as an ordinary start point, so the flop was not moved off the
chain's end. This is left to the stitching step and stands in the pending
list.

3 Before and after
==================

The figures of both runs are sign-off's, at the worst corner and mode.

================================  =================  =================
Item                              Run 004a           Run 004b
================================  =================  =================
Exceptions without a reason       8 of 14            0 of 14
Clock pin slew, typical corner    153.15 ps          129.62 ps
Slew over the limit, slow corner  4 pins, 1.066 ns   0 pins
Setup slack (worst mode, corner)  +1.173 ns          +0.124 ns
Hold slack (worst mode, corner)   +0.100 ns          +0.095 ns
Port register skew, clk_core      not judged         0.091 ns (limit 0.5)
================================  =================  =================

The setup slack of run 004b is a recovery check in the shift mode, from
``rst_core_n`` through the reset bypass to ``u_fft_seq.fft_wr_addr[4]``,
bounded by the 12.5 ns ``set_max_delay`` on the resets. The reset net is
buffered by repair as a chain of about thirty buffers, which takes 11 ns
at the slow corner. It passes, with little room at the ECO period's
bound. In the functional mode the worst setup slack is +0.852 ns
(``u_tracker1.est_i[10]`` to ``u_combiner.part_high[1][2][21]``).

The crossings check was not run again in run 004b.
