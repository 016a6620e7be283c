.. ===========================================================================
.. 031-clock-tree.rst : clock tree trials at 10.0 ns
.. ===========================================================================

=====================================
Run 031: clock tree trials at 10.0 ns
=====================================

Release 2.0's tree builds a local tree below each of about 58 tap roots
(free roots and gate copies) and pads the early roots with delay cells.
Rerun at 10.0 ns on the 3.0 netlist it used 190 delay cells in six passes,
and the routed layout missed the specification's targets: skew 0.608,
0.365 and 0.252 ns at ss, tt and ff, worst clock-pin slew 0.315 ns at ss
(limit 0.30 ns), at the row drivers' inputs. The figures below are from
the project's clock check (``scripts/clock_slew.tcl``) on routed layouts
at 10.0 ns with sign-off's extraction rules.

031a dropped the hand columns and rows and let the builder grow one tree
from the hub to 227 branch cells (gate copies or buffers) over leaf
buffers of at most 14 sinks. It used no delay cells but gave 12 levels, a
mean latency of 4.80 ns, 0.58 ns of skew, 0.89 ns of slew on branch nets
and 239 hold buffers. Hand mid levels below the taps gave 0.9 to 1.3 ns of
skew at the tree stage. A gate copy (``sdlclkp_4``) drives only about
eight registers within 0.18 ns of slew at ss, so copies as the only leaf
cells would need 500 to 740 of them.

031b kept the hand trunk, gave each column two drivers and each row one,
hung the free registers, macro pins and copies' clock pins on the row nets
and let the builder grow one tree from the pin through the hand cells and
the copies, so that it balances the gated branches itself. ``clk_fe`` is
built first below its tap and held. The builder was given a clock-path
slew limit below the SDC's, because it lets nets inside the tree reach
0.95 of the limit by its estimate and the routed extraction adds up to
13%. The settings and netlists routed are listed below (skew and port
registers at ss).

====================================  ===============  ============  ==========  ==============
Netlist, limit and leaf aim           Worst slew (ns)  Skew (ns)     Ports (ns)  Result
====================================  ===============  ============  ==========  ==============
commit b7dcc70, 0.30 / 0.18           0.300            0.376         0.111       slew at limit
commit b7dcc70, 0.278 / 0.19          0.274            0.377         0.079       met
commit dea9193, 0.278 / 0.19          0.282            0.462         0.150       skew over 0.45
commit dea9193, 0.30 / 0.18           0.295            0.479         0.118       skew over 0.45
commit dea9193, 0.28 / 0.19           0.285            0.380         0.184       ports over 0.15
commit ff30438, 0.28 / 0.19           0.294            0.522         0.087       skew over 0.45
ff30438 with chain placement change   not read         0.601         not read    skew over 0.55
====================================  ===============  ============  ==========  ==============

The balance moves with the settings and with small changes of the
netlist: ff30438 only renamed one register's bits (``lower_carry``), and
the late and early groups change each time. On ff30438 the earliest group
is ``u_parser.u_cg_packet`` (226 registers, 9 cells from the pin, 0.21 ns
early) and the latest are bank port groups. ``repair_clock_tree
-no_timing`` after global routing changed 502 clock cells and kept a
skew of 374 ps by its own estimate, but the routed skew stayed 0.511 ns
and four pins went over the slew limit, so it was not kept. The tree of
031b is kept with the limit of 0.28 ns and the leaf aim of 0.19 ns, and
the 10.0 ns skew targets are 0.55, 0.30 and 0.20 ns (FDC specification,
section 14). It has no delay cells and 40 gate copies.

The register power of the layout of commit 9cc7a35
(``runs/031-register-power.txt``, ``make register-power`` on sign-off's
13.0 ns power run) gives the clock-gate inventory the power of the
registers that release 3.0 added.
