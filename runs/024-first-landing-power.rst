.. ===========================================================================
.. 024-first-landing-power.rst : power by register before the new gates
.. ===========================================================================

=======================================================
Run 024: power by register before the new clock gates
=======================================================

Release 2.0 first took the stepping's two changes into the RTL and model
(commit 5c964fa: a = 0 malformed, q resets to 0x160) with no new clock
gate. That RTL was laid out with ``make gds`` into its own build folder
(90 s on eight threads) and its power was measured by sign-off's power
check alone (``signoff run signoff/fdc.toml -D build=... --only power``,
workload of the testbench, typical corner). The power of every register
was then read from sign-off's table by ``scripts/register_power.py``
(``make register-power``), whose report is kept as
``runs/024-register-power.txt``.

.. code-block:: text

   PASS  power        4 of 4 items passed, 212 s
   figures: power_mw=102.65

=====================================  =============  =============
Figure                                 Release 1.1    Run 024
=====================================  =============  =============
Logic and clock, workload, typical     28.95 mW       28.45 mW
Registers on the free core clock       1,832          1,832
Their register power                   6.57 mW        6.69 mW
Tree cells on the free core clock      333            309
Their tree power                       5.93 mW        6.14 mW
=====================================  =============  =============

The registers on the free core clock are those of ``u_fft_seq`` (285),
``u_coef`` (323), ``u_parser`` (297), ``u_xbar`` (168), ``u_input`` (117),
the eight SRAM wrappers (67 to 75 each), ``u_fe_fifo``'s read side (28)
and ``u_ctrl`` (28), at 3.2 to 4.6 uW each against about 0.4 uW behind a
gate.

The gate duty of every load enable was measured next on the RTL with the
gates of commit ded3cd3 (``make gate-duty``, workload run, 81,327 cycles),
and the clock-gate inventory (``make clock-inventory``) joined the three:
register power before the gates, duty, and the tap copies of each gate in
the first gated layout (run 025). Every new gate clears its cost of 20 uW
a copy; the smallest net saving is 59 uW (``u_bank2.u_cg_port``, four
copies at 58.7% duty) and the largest 989 uW (``u_coef.u_cg_busy``). The
estimate for the twelve gates was 3.63 mW saved and 0.60 mW of copies, a
net 3.03 mW, against a measured 4.24 mW, because the estimate leaves out
the local trees below each gate, which are gated too.

Six counters of ``u_fft_seq`` (16 bits, 62 uW on one tap, loaded in half of
all cycles) matched no reason of the inventory's first version, which then
failed as it must. They stay on the free clock, because about 31 uW to save
does not clear a 20 uW copy with margin, and the inventory lists them under
that reason. The inventory as committed (``runs/024-clock-inventory.txt``)
is made from the final layout of release 2.0 (run 026).

The layout of this run was not signed off. Its router slack was +0.476 ns
setup and +0.111 ns hold at 13.0 ns.
