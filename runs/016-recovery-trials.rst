.. ===========================================================================
.. 016-recovery-trials.rst : release 1.1 structures and recovery steps
.. ===========================================================================

==================================================
Run 016: release 1.1 structures and recovery steps
==================================================

Release 1.0 (run 012) grew 31% in cell area from synthesis to routing, and
its power in logic and clock was 29.25 mW at the workload. The area and
power by cause came first (``runs/012-area-growth.txt``,
``runs/012-power-breakdown.txt``). Three causes stood out: timing buffers
for the SDC's 0.75 ns slew limit on every net (66,757 um2 and about
5.4 mW of repair buffers), setup repair that sized every cell before
routing, and 1,832 registers on the ungated core clock (6.57 mW).

Each step below was laid out from the same floorplan at 13.0 ns and
judged on the routed layout: cell area as sign-off counts it, power of
logic and clock from sign-off's power run (``--only power``), and the
router's worst setup slack (sign-off's where a sign-off timing run was
made). A step that was kept is the base of the next.

=====  ==============================================  ==========  ========  =================  ====
Trial  Step                                            Cell area   L + C     Setup WNS          Kept
                                                       um2         mW        router / sign-off
=====  ==============================================  ==========  ========  =================  ====
012    Release 1.0                                     504,553     29.25     0.913 / 1.078      
016a   Synchronizers, reset trees, spares; the         520,384     31.66     0.996 / -          no
       placer keeps none of its timing buffers
016b   The same, the placer's buffers kept             520,415     30.02     1.200 / -          yes
016c   Logic at the cells' 1.5 ns slew limit, SRAM     474,159     28.73     0.689 / -          yes
       inputs at 0.75 ns (new synthesis too)
016d   Tree leaves of ``clkbuf_4`` and ``clkbuf_8``    474,478     28.70     0.393 / -          no
016e   Tree sink clusters of 30 within 80 um           not read    29.01     0.650 / -          no
016f   Power recovery on spare slack, margin 0.5 ns    474,157     28.74     0.668 / -          no
016g   Tree buffers sized down to the 0.17 ns aim      470,787     28.07     0.556 / 0.748      no
016h   Clock-gate inference in synthesis               no gate     -         -                  no
016i   Setup repair that spends slack on area,         488,224     not read  0.669 / -          no
       margin 0.4 ns
016j   Setup repair of the paths below its margin      473,858     28.26     0.733 / 0.909      yes
       only (from 483,256 um2)
=====  ==============================================  ==========  ========  =================  ====

Trial 016a shows that the placer's own timing buffers serve power: without
them repair buffers the same nets later and worse. The slew limit (016c)
gave most of the recovery: 46,000 um2 and 1.3 mW, for 0.5 ns of router
slack. Trials 016d to 016f found nothing more in the tree's cell list or
in sizing the data paths down. Sizing the tree's buffers to the slew aim
(016g) saved 0.63 mW of clock power, but the local trees' skew rose over
the tree targets (0.48 against 0.45 ns at ss, port registers up to
0.19 against 0.15 ns), so it was taken out. Clock-gate inference in synthesis (016h)
took no enable under the kept hierarchy and register names that
sign-off's RTL check needs (tool notes, section 3). Trial 016j came after
the synchronizer groups were put on free sites (483,256 um2, router WNS
+1.172 ns): the repair had sized every cell before routing and bought
slack that the base does not need.

The largest cause left is the ungated registers. Gating them needs clock
gates in the RTL, which this release leaves frozen, so the power target
of release 1.1 (26.4 mW) is missed; the release's figure is in run 017.
