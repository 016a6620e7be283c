.. ===========================================================================
.. 038-square-layout.rst : first layouts of the square derivative
.. ===========================================================================

=================================================
Run 038: first layouts of the square derivative
=================================================

Release 3.0's synthesized netlist (10.0 ns) was laid out on the square
outline of the specification (section 19) with the derivative's own
floorplan, grid, placement, clock tree and routing scripts, from commit
d3544c0 to commit 63d3e47, each step a full pass from floorplan to
detailed route (about three minutes on eight threads). The floorplan
itself did not change in the run: die 2,516.2 x 2,518.7 um, strips of
49.0 and 54.0 um, channel A 298.8 um, middle strip 100.3 um, channel B
328.7 um, row ends 489.4 um. Every pass routed without overflow and
left no routing violation.

Placement
---------

The first placement gave +0.554 ns at ss with scan flops, clock gates,
OCV and uncertainty, against +0.907 ns for release 3.0's layout at the
same period, so it stood well within 5% of the period. The worst
endpoints were the combiner's partial products and the tracker lanes, as
in 3.0. The two paths that the plan expected to grow were read on the
final placement (63d3e47) against 3.0's placed layout:

=====================================  ===========  ===========
Path (placed, ss, 10.0 ns)             Square       Release 3.0
=====================================  ===========  ===========
Weights to combiner (``scale_low_*``)  +0.906 ns    +1.120 ns
Output stage to ``dm_data``            +3.497 ns    +2.525 ns
``dm_ready`` to the output stage       +1.85 ns     +1.97 ns
Worst endpoint                         +0.999 ns    +0.907 ns
=====================================  ===========  ===========

The weights path lost 0.21 ns across the end columns and stayed clear,
and the output stage gained from the demodulator pins above channel B,
so neither needed a change.

Clock tree
----------

The trials and what each changed are listed below, with the clock check
on the routed extraction at ss (slew target 0.27 ns, skew 0.40 ns, port
registers 0.20 ns).

=====  ===============================================  ===========  ===========  ==========
Step   Change                                           Worst slew   Skew         Ports
=====  ===============================================  ===========  ===========  ==========
a      first tree, ``clk_fe`` trunk straight to its     0.281 ns     0.401 ns     0.193 ns
       tap
b      ``clk_fe`` trunk down the west edge and along    0.276 ns     0.395 ns     0.184 ns
       the south strip
c      channels keep their own taps, ``clk_fe`` trim    0.291 ns     0.330 ns     0.170 ns
d      sink clusters within 100 um, register pins at    0.264 ns     0.372 ns     0.152 ns
       4/5 of 0.24 ns
e      drivers over 0.20 ns on global routes sized      0.247 ns     0.345 ns     0.131 ns
       up, trim again
f      trim tolerance 0.03 ns (after the placement      0.260 ns     0.356 ns     0.180 ns
       change below)
=====  ===============================================  ===========  ===========  ==========

In step a the straight ``clk_fe`` trunk crossed ``u_ib0``, and two
drivers placed over the macro were moved 200 to 440 um off the line. In
step c the worst net fed a ``u_ts1`` port gate copy at the middle tap,
which reached a macro clock pin 210 um down the middle gap; clusters
within 100 um (step d) gave that pin its own leaf. Two trials were
dropped: a trim that kept branches under 0.17 ns by estimate (0.296 ns,
because its inserted buffers loaded the parent net), and a limit of 150
um between tree cells (skew 0.569 ns, latency 5.89 ns). The extraction
read 0.274 ns on a builder net that the global routes put at 0.218 ns,
which set the sizing bound of 0.20 ns. ``clk_fe`` met its skew targets
from step d on (0.057 to 0.093 ns at ss). The latency targets of the
square were written from step d's means (4.90 and 4.47 ns at ss).

Routing and the macro inputs
----------------------------

Sign-off of step d (checks ``antenna`` and ``electrical``) failed one
state macro data input, ``u_ts0.u_macro/din0[29]``, at a side-area
ratio of 1,152.8 on met4 against 400, where the router's own check
allowed 2,956.4 by crediting the driver's diffusion. The net ran from a
repair buffer in channel A up the west row end on a 41 um met4 bridge
to the write port on the north edge. A diode at each of the 456 macro
inputs did not help: the router joined the diodes beyond the bridge, and
three such nets failed at 2,580 to 5,988. A general ratio margin of 87%
put 16,624 diodes in and lost 0.35 ns, and was dropped.

The cause was the placement of the write registers: the state macros'
write ports face the middle strip, while the tracker lanes stand in
channel A, and the placer left the registers in the row ends. The 328
registers that alone drive a macro input are now kept from the placer's
repair, fixed just outside the halo at their pins after the first
global placement, and each gets a buffer beside it for its scan load.
With that, and 30% slew margin on global routes for the bank address
nets (1.515 ns against 1.5 ns), ``antenna`` and ``electrical`` passed,
and the routed layout read +0.313 ns setup and +0.034 ns hold (router,
fast corner).

Not checked in this run: sign-off's full set, which run 039 gives.
