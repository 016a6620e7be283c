.. ===========================================================================
.. 008-recorded-signoff.rst : whole sign-off run with recorded figures
.. ===========================================================================

=========================================
Run 008: whole sign-off, figures recorded
=========================================

The layout of run 007c (tree cells at most 250 um apart) was judged by a
whole ``signoff run signoff/fdc.toml --record`` (28 minutes), which wrote
``runs/signoff.csv``. Every check passed but one, and that one only
because its pending row had nothing left to cover::

    FAIL  rtl          7 of 8 items passed
          fail pending/registers: nothing fails under the pending row fdc:rtl:registers: remove the row
          note: not a full proof: 1219 of 21717 compare points rest on 20000 random cycles

The stage pipelines of the transform sequencer had been declared
descending (``[WRITE_STAGE:0]``) in the meantime, so the check and
synthesis now give their registers the same names, and the 225 registers
of run 006 compare equal. Synthesis of the changed RTL gives the same
netlist, byte for byte, so the layout stays. The pending row was removed.
The random-cycle points are the multiplier and adder registers of the
butterflies, the tracker and the combiner, which the proof leaves open.

1 Timing
========

Setup and hold slack of run 008 by mode and corner, from sign-off's own
extraction, are listed below. No endpoint fails, so every TNS is 0.

======  ==============  ============  ===========
Mode    Corner          Setup WNS     Hold WNS
======  ==============  ============  ===========
func    ss_100C_1v60    +1.304 ns     +0.376 ns
func    tt_025C_1v80    +3.905 ns     +0.199 ns
func    ff_n40C_1v95    +4.893 ns     +0.094 ns
shift   ss_100C_1v60    +2.042 ns     +0.376 ns
shift   tt_025C_1v80    +6.710 ns     +0.199 ns
shift   ff_n40C_1v95    +8.657 ns     +0.094 ns
======  ==============  ============  ===========

2 Other figures
===============

The other main figures of run 008 are listed below.

==============================  =========================================
Item                            Run 008
==============================  =========================================
Clock latency, mean, slow       6.96 ns
Port register skew              0.252 ns (limit 0.5 ns with macros)
Clock pin slew, typical         119.2 ps (limit 150 ps)
Routing                         0 violations, opens or shorts;
                                2.62 m of wire, 434,273 vias
DRC, antenna                    0 markers, 0 nets
LVS                             pass, SRAMs compared at their pins
Cells, cell area, utilization   50,017 placed, 518,183 um2, 48.2 %
Power, workload, typical        104.1 mW (74.2 mW the macros)
IR drop                         0.69 % on VPWR (12.4 mV), 0.68 % on VGND
==============================  =========================================

Power and IR drop rest on the SRAM's typical view and the specification's
5 mW per macro, so they are estimates.
