.. ===========================================================================
.. 005-layout-signoff.rst : layout and deck sign-off checks
.. ===========================================================================

========================================
Run 005: layout and deck sign-off checks
========================================

The layout of run 004b was judged with ``signoff run signoff/fdc.toml
--only placement,macros,grid,routing,antenna,drc,lvs,power,ir,corners,parasitics``.
Every check passed but ``drc``.

1 Failure
=========

The kit's DRC deck found nine markers of one rule::

    FAIL  drc          3 of 4 items passed, 1665 s
          fail rule/npc.2: 9 of 'npc.2 : min. npc spacing, should be manually merged if less
          than : 0.27um' at (2724.20, 96.30) in fdc, (2637.56, 34.26) in fdc, (2484.84, 621.76) in fdc and 6 more

2 Diagnosis and fix
===================

Every marker lies on the boundary between an ``and2_0`` and the cell
that abuts it (``o21ai_0``, ``o21ai_1``, ``buf_1`` or ``clkbuf_1``). The
nitride poly cut shapes of the two cells come closer than 0.27 um
across the boundary. The router's checker does not know this layer, so
the routed database was clean.

The tree and routing stages now give ``and2_0`` the same padding of one
site on each side as ``conb_1``, before every legalization. After the fix
no ``and2_0`` abuts another cell (206 before, 132 after repair, none
abutting).

3 Other results
===============

The figures of run 005 are listed below. Power and IR drop rest on the
SRAM's typical view and the specification's 5 mW per macro, so they are
estimates.

=============================  ================================================
Item                           Run 005
=============================  ================================================
Placement                      clean, farthest cell 13.8 um from a tap
Routing                        0 violations, 2.69 m of signal wire, 436,580 vias
Antenna                        0 violations
LVS                            10 of 10 items, SRAMs compared at their pins
Power, workload, typical       103.3 mW (74.2 mW of it the eight macros)
IR drop                        0.67 % (12.1 mV) on VPWR, 0.67 % on VGND
=============================  ================================================

The supplies were fed at their 32 pin shapes each, on met5 at the west
and east ends of the straps.
