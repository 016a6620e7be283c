.. ===========================================================================
.. 036-reset-both-case.rst : reset_both rewritten, function checks at three clocks
.. ===========================================================================

================================================================
Run 036: the reset_both case rewritten, function at three clocks
================================================================

Run 035 failed ``fdc-fast`` with the release bars on the locked run 10
alone (``+test=reset_both +reset_ns=125 +reset_delay=5 +seed=10``), in
bench, coverage, mutants and gatesim:

.. code-block:: text

   BENCH FAIL [310244.950 ns, core cycle 31025] dm_last of a block with no marked 128th sample word

The case put both resets 80 words after the fourth block's last sample
word and marked that block as cut. With ``+reset_delay=5`` the core
reset came 3,205 core cycles after that word at 13.0 ns, but 4,165 at
10.0 ns, after the block's ``dm_last`` at the 4,096th edge. The case was
written again with the resets 73 words after that word, and the old one
kept as ``reset_both_late`` for 13.0 and 12.5 ns. The figures below are
from the working tree with the content of commit 9bd1a3a (the RTL and
layout of run 034).

A scratch copy of the testbench with one display line at the core reset
(not committed) read the control unit's state and the core cycle there.
The table below gives the point of the core reset after the block's
128th sample word, its phase and the bench's result.

=====================  ===========  ==============  ===================  ==========================
Case                   Period       Reset after     Control state        Result
=====================  ===========  ==============  ===================  ==========================
``reset_both``         13.0 ns      2,925 cycles    combine run          pass, 128 words abandoned
``reset_both``         12.5 ns      3,042 cycles    combine run          pass, 128 words abandoned
``reset_both``         10.0 ns      3,801 cycles    inverse run          pass, 128 words abandoned
``reset_both_late``    13.0 ns      3,205 cycles    combine run          pass, 128 words abandoned
``reset_both_late``    12.5 ns      3,333 cycles    combine run          pass, 128 words abandoned
``reset_both_late``    10.0 ns      4,165 cycles    idle                 fail, as above
``reset_both_fast``    10.0 ns      3,206 cycles    combine run          pass, 128 words abandoned
=====================  ===========  ==============  ===================  ==========================

The same scratch copy printed the latency of every measured block: 4,096
cycles for each of the 14 blocks of the workload at 13.0 and 12.5 ns and
of its 2.5 Msps stream at 10.0 ns, which the specification now states
(section 6). The generator refuses the late case at 10.0 ns
(``make cases-grade-bad``):

.. code-block:: text

   gen_cases: reset_both_late: the block cut by the reset at clk_fe cycle 9972 ends before it at 10.0 ns: the reset may come 4288 core cycles after the block's 128th sample word, and dm_last at the 4096th

``signoff run --only bench`` of the three configurations passed every
locked run, run 10 on the new case among them:

.. code-block:: text

   fdc       (13.0 ns)  PASS  bench  16 of 16 items passed   bench_block_cycles=4096
   fdc-eco   (12.5 ns)  PASS  bench  16 of 16 items passed   bench_block_cycles=4096
   fdc-fast  (10.0 ns)  PASS  bench  16 of 16 items passed   bench_block_cycles=4096

``signoff run --only coverage,mutants,gatesim`` of ``fdc-fast``, with its
two extra runs as run 034 had them (21 minutes, 5 cores), passed all
three. Run 034 has no figures of its own for ``fdc-fast``, since its
coverage and mutant checks stopped at run 10; the 13.0 ns figures of run
034, on the same draw, stand beside them.

==========================  =====================  ==========================
Figure                      Run 034, ``fdc``       Run 036, ``fdc-fast``
==========================  =====================  ==========================
Lines                       98.914%                98.914%
Branches                    98.532%                98.532%
Mutants, all (bar 85%)      27 of 30 (90%)         27 of 30 (90%)
Mutants, control (bar 70%)  16 of 20 (80%)         15 of 20 (75%)
Gate-level runs             24 of 24               24 of 24
==========================  =====================  ==========================

The survivors over all modules are run 034's (10, 15 and 16). In control
logic mutant 91 survives as well as 93, 95, 101 and 105: ``load_start``
stuck at 0 in the loader's step register. The loader then issues slot 0
twice and finishes one cycle late, which writes the same words and
changes no port value. The input and loader unit testbench catches it
("bank 0 word 0 written twice in one load") when the mutant is applied
by hand to a scratch copy of ``fdc_loader.sv``, but a unit testbench
does not count in the draw. Sign-off's note gives 75.0% for the design's
own bench alone, so the extra runs do not change the control figure.

The runs of ``fdc`` and ``fdc-eco`` with coverage and mutants were
stopped in favour of the release run, which runs them with the same set
of runs (neither configuration has extra runs).
