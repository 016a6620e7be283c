.. ===========================================================================
.. 002-clock-tree.rst : SRAM clock pins and the clock tree
.. ===========================================================================

====================================================
Run 002: SRAM clock pins on the register tree or not
====================================================

The clock tree of ``clk_core`` was built three ways on the same placed
database (placement WNS +1.1 ns at 13.0 ns with ideal clocks). The
question was whether the macros' clock pins should be taken off the tree
and hung on the leaf nets of their own wrapper's registers, so that each
port 1 clock pin and its read data registers share one leaf.

1 Variants
==========

The three variants are listed below. Figures are the router's own
estimates from placement parasitics at the slow corner (setup) and the
fast corner (hold), after the repair that follows the tree.

===========  ==========================================  ==========  ==========  ==============
Variant      SRAM clock pins                             Setup WNS   Hold WNS    Slew at macro
===========  ==========================================  ==========  ==========  ==============
002a         off the tree, then on the nearest leaf      +1.101 ns   +0.107 ns   0.35 to 0.44 ns
002b         sinks of the tree, like the registers       +2.047 ns   +0.107 ns   0.16 to 0.20 ns
002c         as 002a, then ``repair_clock_tree``         +3.500 ns   +0.107 ns   0.35 to 0.44 ns
===========  ==========================================  ==========  ==========  ==============

Variant 002c left one clock pin at 673 ps of slew and a skew of 368 ps
over its 150 ps limit::

    [INFO CTS-0904] Round 2 kept: skew of clk_core 367.8 ps, slew 673.3 ps, ...
    [WARNING CTS-0929] The skew of clk_core is 367.8 ps (469.9 before), over -max_skew.

2 Diagnosis
===========

The read data registers of a wrapper (32 flops) spread along the 390 um
of the port 1 data pins, while the port 1 clock pin sits at the east end
of the macro's channel edge. The nearest leaf driver lay up to 200 um from
the pin, and a ``clkbuf_4`` leaf with 30 loads cannot drive that wire
sharply. Evening out the tree afterwards did not repair the added loads.

With the macros as sinks of the tree, the spread between each port 1
clock pin and its read data registers stayed within 0.19 ns (u_bank0,
worst), and the macro pins had the same slew as the register pins.

3 Decision
==========

Variant 002b is the flow: the macro clock pins stay sinks of the same
tree, and the stage report ``clock_pins.rpt`` gives the spread of each
macro's port 1 pin against its read data registers in every run.
