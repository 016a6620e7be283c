.. ===========================================================================
.. 010-eco-12p5.rst : timing ECO of the routed base to 12.5 ns
.. ===========================================================================

==============================
Run 010: timing ECO to 12.5 ns
==============================

The ECO revision raises clk_core from 13.0 ns to 12.5 ns on the routed
database of run 009. The ECO script (``flow/eco.tcl``, target ``eco``)
times that database at 12.5 ns (``CORE_PERIOD=12.5``) with the router's
extraction, setup at the slow
corner and hold at the fast one, and repairs it by sizing and buffering
while anything fails. Nothing failed, so the first round ended without a
change. The ECO layout is therefore the base layout: its DEF is
byte-identical to the base's routed DEF, and its GDS differs from the
base's only in the dates of the library and cell headers (410 records).

The ECO database and GDS were made by the commands of ``make eco`` and
``make eco-gds``, run by hand with the same arguments, so that the base's
stage keys were left untouched. Make itself was not run on these targets.

1 Rounds
========

The rounds report (``build/fdc_eco/eco/eco_rounds.rpt``) gives the figures
below. Round 1 found no failing path and made no repair. A touched
cell is one added, removed, resized or moved since the
base, out of 50,025 cells (fill and taps aside). The cell area is that of
the standard cells without fill and taps, 518,183 um2 in the base.

=====  =============  ========  ============  ========  =======  ===========
Round  Setup WNS, ns  TNS, ns   Hold WNS, ns  THS, ns   Touched  Area growth
=====  =============  ========  ============  ========  =======  ===========
base   +3.023         0.000     +0.166        0.000     0        0.00%
1      +3.023         0.000     +0.166        0.000     0        0.00%
=====  =============  ========  ============  ========  =======  ===========

The router's setup slack lies 2.0 ns above sign-off's at 12.5 ns (3.023
against 0.977 ns), as it did at 13.0 ns (3.508 against 1.304 ns, runs 007c
and 008). A round that meets timing by the router's figures can still
miss at sign-off, so the ECO is judged by sign-off's timing.

2 Sign-off timing
=================

``signoff run signoff/fdc_eco.toml --only timing`` timed the ECO layout at
12.5 ns from its own extraction. Its figures are compared with run 009 in
the table below.

=========================  ===============================  ===============================
Figure                     Run 009, 13.0 ns                 Run 010, 12.5 ns
=========================  ===============================  ===============================
Setup, func, ss            +1.304 ns, dm_ready to           +0.977 ns, u_tracker0.est_q[0]
                           u_output.dm_data[14]             to u_weights.square[1][20]
Setup, func, tt            +3.905 ns                        +3.645 ns
Setup, func, ff            +4.893 ns                        +4.658 ns
Hold, func, ff             +0.094 ns, fe_data[64] to        +0.094 ns, the same path
                           u_fe_fifo.entry[6][64]
Port skew, clk_core, ss    0.252 ns (at most 0.5)           0.252 ns (at most 0.5)
Clock-pin slew, tt         119.2 ps (at most 150)           119.2 ps (at most 150)
=========================  ===============================  ===============================

The timing group failed on one item of the check ``sdc``::

    FAIL  sdc          22 of 23 items passed, 185 s
            fail uncertainty/func: clk_core setup: 0.375 ns (above 0 and at least 0.39)

The SDC sets the setup uncertainty to 3% of the core period, which is
0.375 ns at 12.5 ns. The locked limits of the specification hold
clk_core's setup uncertainty to at least 0.39 ns, the base's 3% of
13.0 ns, and an entry of the ECO configuration can only tighten a locked
one, so 0.39 ns binds.

No fix was made in this run. The SDC stays as it is, because every stage
key of the base reads it. Two fixes are open: a second constraint file
for the ECO that sets 0.39 ns on clk_core in the functional mode, listed
after ``fdc.sdc`` in the ECO configuration's func mode, or locked limits
of the ECO revision with 0.375 ns. A trial of the first, with such a file
and a copy of the configuration in the build folder, passed the timing
group (8 of 8 checks, setup +0.962 ns, hold +0.094 ns). That fix is now
in the repository (``flow/constraints/fdc_eco.sdc``, named in the ECO
configuration's func mode); the timing group has not been run again on
the committed files.

3 Other checks
==============

The checks outside the timing group were run with ``--only`` on the same
configuration, in two runs. Their results are listed below. The GDS was
streamed again from the same DEF after these runs, and differs from the
one they read only in its header dates.

============  ======  ==============================================================
Check         Result  Items or message
============  ======  ==============================================================
lock          PASS    1 of 1
design        PASS    14 of 14
bench         PASS    16 of 16, at 12.5 ns
coverage      PASS    3 of 3
mutants       PASS    2 of 2 (29 of 30 caught, 15 of 20 in control logic)
gatesim       PASS    24 of 24
size          PASS    2 of 2
equiv         PASS    6 of 6
rtl           PASS    7 of 7 (1,219 of 21,717 points rest on random cycles)
structure     PASS    6 of 6
crossings     PASS    9 of 9
frozen        ERROR   frozen.start is the final layout itself
placement     PASS    4 of 4
macros        PASS    7 of 7
grid          PASS    7 of 7
routing       PASS    6 of 6
antenna       PASS    1 of 1
power         PASS    4 of 4 (106 mW, workload at 12.5 ns)
ir            PASS    2 of 2
drc           PASS    3 of 3
lvs           PASS    10 of 10
goals         PASS    1 of 1
record        ERROR   runs/signoff.csv has no row for fdc-eco: run once with
                      --record, and commit it
============  ======  ==============================================================

The checks rebuilt, levels and faults had nothing to judge (N/A). The
check ``frozen`` compares the final layout with its start, and does not
run when the two files are equal, which an ECO without a change gives. A
check that cannot run fails. The ``[frozen]`` table was seen to fail on a
changed layout (section 4). The check ``record`` finds no recorded
figures for fdc-eco, since no run with ``--record`` was made.

4 Repair rounds at 9.2 ns
=========================

The repair path of ``flow/eco.tcl`` does not run at 12.5 ns. To see it
work, and to see its limit check fail, the script ran on the base
database at 9.2 ns in a scratch folder. Its rounds are listed below.

=====  =============  ==========  ============  ========  =======  ===========
Round  Setup WNS, ns  TNS, ns     Hold WNS, ns  THS, ns   Touched  Area growth
=====  =============  ==========  ============  ========  =======  ===========
base   -2.340         -1695.495   +0.166        0.000     0        0.00%
1      -2.023         -1674.808   +0.166        0.000     316      0.20%
2      -2.012         -1652.342   +0.166        0.000     412      0.26%
3      -2.012         -1652.344   +0.166        0.000     414      0.26%
=====  =============  ==========  ============  ========  =======  ===========

Each round's detailed route ended with no violation and no antenna
violation. The script stopped after three rounds and failed with::

    eco FAIL: setup -2.012 ns, hold 0.166 ns, 414 of 50025 instances touched (0.83%, under 3%), cell area growth 0.26% (at most 2%)

On that layout the ECO configuration's ``[frozen]`` table passed logic,
pins, outline and clock_tree, and failed placement with 41 changes
(cells_added 264, cells_resized 146, nets_rerouted 1,339). All 41 moved
cells were resized ones, which the repair places itself. A round that
resizes cells will therefore need those cells under ``except``, with the
reason, or placement left out of ``keep``.

5 Verdict
=========

The whole sign-off was not run, because ``--only timing`` failed and the
checks ``frozen`` and ``record`` cannot pass as things stand. Every other
check passed in the partial runs. The ECO revision is not signed off. The
verdict lines of the three partial runs were::

    SIGNOFF FAIL fdc-eco (not signed off): 7 passed; failed: sdc; not run: lock, design, bench, ...
    SIGNOFF FAIL fdc-eco (not signed off): 8 passed; failed: frozen, record; not run: coverage, ...
    SIGNOFF PARTIAL fdc-eco (not signed off): 13 passed; not applicable: rebuilt, levels, faults; not run: lock, ...

The check lines of the timing run were::

    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  electrical   19 of 19 items passed, 107 s
    PASS  corners      12 of 12 items passed, 108 s
    PASS  slack        45 of 45 items passed, 108 s
    PASS  clocks       16 of 16 items passed, 185 s
    PASS  constrained  19 of 19 items passed, 185 s
    PASS  exceptions   3 of 3 items passed, 185 s
    FAIL  sdc          22 of 23 items passed, 185 s

6 Open items
============

The ECO revision needs the following before a whole run can pass:

* a timing run on the committed ECO constraint file (section 2);
* a way for the check ``frozen`` to judge an ECO without a change, or a
  row for it in the pending list with its reason;
* a run with ``--record`` for the figures of fdc-eco.

The router's timing at 12.5 ns is 2.0 ns more optimistic than sign-off's,
so the rounds' own pass is no proof of sign-off timing.
