.. ===========================================================================
.. README.rst : sources of the release 1.2 metal stepping
.. ===========================================================================

===============================
FDC release 1.2 stepping source
===============================

1 Patches
=========

Release 1.2 is a metal-only stepping of the release 1.1 die with two
functional changes. The released RTL, model, testbench and cases stay as
they are, so that make still rebuilds release 1.1. The stepping's changes
are two patches against them, which make applies to a copy in the build.

===================  ==============================================================
Patch                Change
===================  ==============================================================
``rtl.patch``        ``fdc_parser``: a configuration packet whose a is 0 is malformed
                     (``payload_good``). ``cfg_q`` keeps its reset value of 0 and
                     holds q XOR 0x160, so q resets to 0x160 (0.0625). The port that
                     carries q out is ``cfg_q_value``, which ``fdc`` connects to its
                     ``cfg_q`` wire.
``model.patch``      ``fdc_model``: the same two rules. ``gen_cases``: an a = 0
                     packet among the malformed packets of ``config``, and a final
                     segment of ``config`` (below). ``test_model``: checks
                     ``config_a_zero`` and ``reset_q_shows``.
===================  ==============================================================

The register ``cfg_q`` keeps its name and its reset-to-0 flops because the
stepping adds no cell and equivalence pairs registers by name. The
specification (section 10) gives both changes and how ``cfg_q`` reads in
scan.

2 Make targets
==============

The targets of ``source.mk`` are listed below. All of them write under
``build/fdc_metal``.

=======================  ====================================================================
Target                   Action
=======================  ====================================================================
``stepping-source``      copies ``rtl`` and ``model`` to ``src`` and applies both patches
``stepping-cases``       writes every case with the patched model to ``cases``, and lists
                         in ``cases_report.txt`` each case whose files differ from the
                         released ones
``stepping-model-test``  runs the patched model's checks on those cases
``stepping-gain``        tracker gain at the reset configuration, both models
``stepping-function``    sign-off's lock, design and bench checks of ``fdc_metal``
=======================  ====================================================================

The copy is remade only when the content of the released sources or of the
patches changes. A hunk that needs fuzz or an offset fails the target.

3 Cases
=======

The testbench reads ``tests/cases/NAME`` from the project root, and all
twelve runs of the bench are in use. The stepping's runs therefore reach
the regenerated cases by name (``+case=../../build/fdc_metal/cases/NAME``),
and the new scenarios are folded into the existing runs. The cases whose
expected output differs from release 1.1 are listed below.

==============  ==================================================================
Case            Reason
==============  ==================================================================
``config``      An a = 0 packet stands among the malformed packets, after the
                one with period 0. A core reset after block 18 clears
                ``st_cfg_error``, and a good packet and a synchronization
                follow (pilots at blocks 21 and 25). An a = 0 packet, whose
                other fields are those of a visibly wrong configuration, then
                comes in block 22 as the only malformed packet, so the flag
                that the run requires at its end comes from it alone. Blocks
                23 to 26 must keep the good configuration. The case has 27
                blocks, 8 more than in release 1.1.
``reset_core``  Its blocks 3 to 25 run on the reset configuration, with pilots
                at blocks 8 and 24. With q at 0.0625 the second update has a gain
                of 0.672 in place of 0.5, so output blocks 24 and 25 differ from
                the output with q at 0 (127 of 128 words each). The stimulus is
                unchanged.
==============  ==================================================================

The other seven cases are equal to release 1.1 in stimulus and expected
output. ``reset_q_shows`` generates ``reset_core`` with q reset to 0 as well
and fails if the outputs are equal. ``config_a_zero`` fails unless the a = 0
packet alone raises the flag after the last core reset and leaves the
configuration as it was.

4 Reset gain
============

The tracker gain of one branch and bin at the reset configuration (period
16, a = 1.0, r = 1.0, P0 = 0x3FF) after a number of pilot blocks is given
in the table below, from ``make stepping-gain``. It depends on no sample,
so it holds for every branch and bin.

============  ====================  ====================
Pilot blocks  K, release 1.1        K, release 1.2
============  ====================  ====================
1             0x1E0 (1.0)           0x1E0 (1.0)
2             0x1C0 (0.5)           0x1CB (0.672)
16            0x161 (0.0645)        0x1C8 (0.625)
64            0x11E (0.0151)        0x1C8 (0.625)
256           0x11E (0.0151)        0x1C8 (0.625)
============  ====================  ====================

With q = 0 the gain falls as 1/(n + 1) until P + r rounds to r, and stays
at 0.0151 from then on, so the reset configuration stops following the
channel. With q = 0.0625 a period of 16 blocks adds 1.0 to P, and the gain
settles at 0.625.

5 Layout
========

The layout side of the stepping runs on the rebuilt 1.1 database. Its
files are listed below; ``make stepping`` runs them in order and
``make signoff`` signs both speed grades off and runs the checks.

=========================  ===============================================================
File                       Role
=========================  ===============================================================
``stepping.mk``            base comparison with run 020's checksum, synthesis of the
                           patched copy, changed registers, logical patch, the
                           stepping's own checks and sign-off
``changed_registers.txt``  registers whose next state the patch changes, held to a
                           paired comparison of the 1.1 and patched netlists
``spares.tcl``             the patch on the spares of the routed 1.1 database: gates,
                           reconnected pins, and the lists of used spares and changed nets
``route.tcl``              routing of the changed nets below met4 with every other net
                           held (``route.mk`` runs it and streams the GDS)
``compare_def.py``         the routed DEF against its input, net by net
``check_stepping.py``      bars of a metal change against the 1.1 DEF
``gds_xor.py``             mask layers that differ between two GDS files
``patched_slack.py``       sign-off slack at the ends of the patched paths
``stepping_picture.py``    picture of the used spares and rerouted nets
=========================  ===============================================================
