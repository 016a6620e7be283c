.. ===========================================================================
.. 041-fifo-write-reset.rst : FIFO writes held in reset, laid out again
.. ===========================================================================

==================================================================
Run 041: FIFO words written only out of reset, laid out again
==================================================================

A word driven on a ``clk_fe`` edge while either reset held the FIFO write
side could reach the parser in place of the last word written before a
front-end reset. The FIFO was mended (commit 715038e), the block was laid
out again at 10.0 ns, and ``make signoff SIGNOFF_FLAGS=--record`` ran in
a clean clone of eb32f56, followed by ``make handoff``.

Fault and mend
--------------

``fdc_fe_fifo`` wrote ``entry[wr_bin[2:0]]`` whenever ``push`` was high,
with no term of the write side's reset. While ``write_rst_n`` held the
pointers at zero, ``full`` read 0, so slot 0 took every word driven
during the reset. The read side is cleared only by ``fe_clear``, two
``clk_core`` stages after the pin, and until then it could take slot 0
when the last words before the reset had wrapped into it. Inside a
configuration packet the parser then saw a sample word and set
``st_cfg_error``.

The mend has three parts, one for each way in which the edge where a
reset lands can reach a word that the read side may still take:

==========================  ==================================================
Part                        Reason
==========================  ==================================================
(a) write enable            ``push & write_rst_n``: no word is written while
                            the reset holds the write side
(b) slot address            ``wr_addr``, a register without asynchronous
                            clear: the pointer bits of ``wr_bin`` clear at
                            skewed times and could name an unread slot
(c) full flag               a register without asynchronous clear, the
                            compare of the next pointer with the read pointer
                            before the edge: ``wr_gray`` and the read pointer
                            synchronizer clearing first made a full FIFO read
                            "not full" and overwrite its oldest word
==========================  ==================================================

The full flag frees a slot one ``clk_fe`` edge later than before and is
exact for a stalled reader (eight words, then a discard). The discard
that sets ``st_fifo_overflow`` still registers ``fe_valid & full`` in the
write side's reset, so the flag's timing (FDC interface, section 4) is
unchanged.

The same pattern, a register outside a reset's domain written from
registers that the reset clears and read by a domain that the reset
reaches later, was looked for in the RTL. The FIFO write side is the only
``clk_fe`` logic. Its entries are mended here, its overflow flag was
mended in run 040, and the new address and full registers are cleared
synchronously for this reason. In ``clk_core`` the front-end reset acts
only through ``fe_clear``, one synchronizer's output taken as a
synchronous clear at one edge, and the core reset reaches the read side
and the core registers from one synchronizer, so no other case was found.

Test
----

The FIFO unit testbench has a new run, ``reset_write``. Each case starts
from a front-end reset, so that the write pointer starts at slot 0, sends
six words slowly and then words on every ``clk_fe`` edge, so that the last
words before the reset wrap into slot 0, and drops the reset pin 0.3 to
12.5 ns before an edge for 125 to 175 ns while the words go on. The
reader takes a word every second core cycle at most. Every word taken
must be the next word accepted before the reset, and the word of the edge
where the reset lands may only follow all of them. It steps through the
three core clocks over 52 phases each. The sub-cases with skewed clears
force the pointer bits of ``wr_bin`` (b), or ``wr_gray`` and the read
pointer synchronizer of a full FIFO (c), to clear 20 ps on one side of
the edge and the rest on the other. The late read reset sub-case lets the
pin reach the read side's synchronizer 5 or 10 ns after the write side,
which the reset pins' 10.0 ns bound allows.

The table gives the cases at each clock and those that failed at 13.0,
12.5 and 10.0 ns (RTL of 715038e~1 with the testbench of this run).

===================  ===============  ======================================  ============
Sub-case             Cases a clock    RTL before the mend (failed)            Mended RTL
===================  ===============  ======================================  ============
traffic              520              302, 260 and 0                          0 failed
late read reset      2,080            883, 831 and 634                        0 failed
pointer skew (b)     372              372 at each clock                       0 failed
full skew (c)        192              96 at each clock (group cleared first)  0 failed
===================  ===============  ======================================  ============

``make unit-bad`` builds the FIFO with each part undone alone. Part (b)
fails all 228 pointer skew cases with the pointer cleared first, and (c)
all 96 full skew cases with the group cleared first, at each clock.
Part (a) fails only in the late read reset sub-case with the read side
10 ns late and the last word before the reset in slot 0 (24 cases at
13.0 ns, 16 at 12.5 ns). With the held address, words driven in reset
could reach slot 0 only from the second ``clk_fe`` edge of the reset,
and the read side is cleared before that edge in every other case. The
``reset_skew`` run had to cover the sixteen full states as well, because
the overflow flag that takes ``fe_valid & full`` straight no longer
failed it once ``full`` became a register.

Layout
------

The change adds four registers to ``u_fe_fifo``. Synthesis gives 42,112
cells. On the first layout the clock trim left ``u_ts1``'s east_south port
gate and its two leaves 0.13 to 0.14 ns early, with no smaller size
within the trim's slew bound and under its 0.15 ns threshold for an added
stage. The routed extraction then read ``clk_core`` skew over the
specification's targets at tt and ff. The threshold is now 0.10 ns in the
base's tree and route stages (commit 7087ad9), and each added buffer is
kept only where its branch ends nearer the mean.

=====================  =====================  =====================  ==========
Routed, ``clk_core``   Threshold 0.15 ns      Threshold 0.10 ns      Target
=====================  =====================  =====================  ==========
Skew at ss             0.399 ns               0.328 ns               0.40 ns
Skew at tt             0.263 ns               0.196 ns               0.25 ns
Skew at ff             0.185 ns               0.138 ns               0.17 ns
Trim buffers added     4                      7                      .
=====================  =====================  =====================  ==========

Three own-check inputs were set again for the new layout before the run:
the skew check's fault makes the latest gated group's root buffer a
``clkbuf_2`` (as ``clkbuf_4`` it read 0.359 ns, under the target), the
clock gate inventory takes the power of the added registers from
``041-register-power.txt`` (``make register-power`` on this layout's
13.0 ns sign-off), and the ECO trial runs at 9.10 ns, where round 0
misses setup by 0.037 ns at 5 endpoints and round 1 meets (at 9.45 ns
the new base met setup, so the trial exercised no setup repair).

Sign-off's count of excepted endpoints rose from 2,612 to 4,172. The
reset level now gates the entry writes, so the reset pins' 10.0 ns bound
reaches the D pins of the 776 entry flops, ``wr_addr`` and ``full`` (780
in each mode, traced from both reset pins on the routed netlist).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of eb32f56
with the locked tree beside it, on a build folder of its own. The routed
DEF (SHA-256 b4b1a4e98a4ac7e329b867727b31bc197c1e4eaa3e853bac69207842292e8b0c) is the same as the working
checkout's. The three configurations of the one layout gave SIGNOFF PASS
and their figures were recorded.

===================================  ==============  ==============  ==============
Figure                               ``fdc``         ``fdc-eco``     ``fdc-fast``
===================================  ==============  ==============  ==============
Verdict                              PASS (29)       PASS (30)       PASS (30)
Period                               13.0 ns         12.5 ns         10.0 ns
Setup, worst of both modes           +3.011 ns       +2.776 ns       +0.838 ns
Hold, worst of both modes            +0.102 ns       +0.102 ns       +0.102 ns
Static IR drop, worst rail           0.67%           0.68%           0.81%
Cell area                            515,663 um2     515,663 um2     515,663 um2
Logic and clock power, typical       25.16 mW        25.47 mW        32.12 mW
Mutants, all and control             27/30, 15/20    27/30, 15/20    27/30, 15/20
===================================  ==============  ==============  ==============

The 10.0 ns power is that of the 2.5 Msps case, and the ECO rounds met at
12.5 ns in round 0 with no instance touched. Against run 040 the setup
slack at 10.0 ns rose from +0.450 to +0.838 ns and the cell area fell by
1,613 um2, while logic and clock power rose by about 0.45 to 0.6 mW. The
power breakdown at 13.0 ns puts 0.25 mW of the rise in repair buffers
(157 more) and 0.18 mW in the clock tree (693 cells against 698, in
other sizes). The
own checks on the routed layout read a worst clock slew of 0.276 ns at
ss, ``clk_core`` skew 0.328, 0.196 and 0.138 ns at ss, tt and ff (port
registers within 0.088 ns of the mean at ss), ``clk_fe`` mean latency
2.720 ns with 0.044 ns of skew, a core reset spread of 1.334 ns at ss, a
worst clock gate enable slack of +3.136 ns at 10.0 ns, and a worst SRAM
input slew of 0.399 ns (``u_bank0`` data input) against 0.75 ns.

The verdict lines of the run::

    SIGNOFF PASS fdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdc-fast: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fdc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN fdc-sq (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

``make signoff`` took 142 minutes beside one CI run and ended with status
2. Every own check of the three configurations and every bad input
passed. The failed targets are the square derivative's clock check, its
skew fault (not reached, because the routed layout fails first) and its
reset tree, all listed in ``signoff/pending``. ``make handoff`` passed
after it, and ``make port-table PORT_TABLE_RUN=041`` and ``make
sq-port-table PORT_TABLE_RUN=041`` wrote the integration notes' tables.

Square derivative
-----------------

``fdc-sq`` was laid out from the new netlist with its own scripts, which
call the trim with their own settings and are unchanged.

====================================  ====================  ====================  ==========
Figure                                Run 040               Run 041               Bound
====================================  ====================  ====================  ==========
Cell area                             524,882 um2           526,153 um2           523,400
Setup, hold at 10.0 ns                +0.671, +0.042 ns     +0.371, +0.018 ns     0
Logic and clock power, 2.5 Msps       33.41 mW              33.52 mW              34.3 mW
Static IR drop                        0.34%                 0.34%                 3%
SRAM input slew at ss                 0.650 ns              0.601 ns              0.75 ns
``clk_core`` skew at ss, tt, ff       0.352, 0.211, 0.143   0.309, 0.161, 0.120   0.40, 0.25,
                                                                                  0.17 ns
``clk_fe`` mean latency, skew, port   5.295, 0.153, 0.118   4.806, 0.126, 0.086   4.80, 0.10,
registers at ss                                                                   0.08 ns
Core reset spread at ss               2.242 ns              1.916 ns              1.5 ns
====================================  ====================  ====================  ==========

Failed or unchecked
-------------------

- Part (a) of the mend is seen to fail only with the read side's reset
  10 ns late and only at 13.0 and 12.5 ns. With the held address a word
  driven in reset reaches slot 0 only from the second ``clk_fe`` edge of
  the reset, when the read side is cleared in every other case.
- With the read side's reset up to 10 ns late, which the reset pins'
  bound allows, the clear leads the reset write pointer into ``clk_core``
  by one core cycle instead of two, and the bench's pointer check accepts
  one cycle in those cases. Both synchronizers stand beside the pin at
  the west core edge (FDC specification, section 13.1), so the layout's
  skew is far below the bound, but the margin itself is not mended.
- The bench is zero-delay, and the skew is modelled by forcing whole
  registers 20 ps on either side of an edge, at one seed.
- In a full FIFO with the group cleared first the pin falls just after
  the edge, and the bench allows the overflow flag either way; the mended
  RTL set it in none of those cases.
- The whole-block case, a configuration packet cut by the reset with
  ``st_cfg_error`` required low, is not run; the FIFO's unit bench stands
  for it.
