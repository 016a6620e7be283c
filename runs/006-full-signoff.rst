.. ===========================================================================
.. 006-full-signoff.rst : first whole sign-off run
.. ===========================================================================

=============================
Run 006: first whole sign-off
=============================

The layout with the ``and2_0`` padding of run 005, rebuilt from synthesis
on the RTL of that hour, was judged by a whole ``signoff run
signoff/fdc.toml`` (27 minutes). Of 30 checks, 27 passed, four had
nothing to judge, and three failed.

1 Failures
==========

The report lines were::

    FAIL  crossings    9 of 10 items passed
          fail pending/reset/rst_core_n: nothing fails under the pending row fdc:crossings:reset/rst_core_n: remove the row
    FAIL  rtl          5 of 6 items passed
          fail registers: 225 of 7059 registers' next states differ from the RTL: u_fft_seq.fft_rd_addr[0], ...
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for fdc: run once with --record, and commit it

Crossings. In this placement scan chain 1 no longer ends on
``u_rst_core.meta``, so the pending row of run 004a was removed. The
cause of run 004a is still in the stitching step: a chain's last flop is
tested for a synchronizer first stage by the start points of its data
input, and a tie cell on that input counts as a start point. Whether a
chain ends on a reset synchronizer's first stage is a matter of where the
flops are placed until that test is changed.

RTL. All 225 registers lie in the transform sequencer and the write
crossbar, and all depend on the stage pipelines ``valid_pipe``,
``last_pipe``, ``cycle_pipe`` and ``span_pipe`` of ``fdc_fft_seq``,
declared as ascending unpacked arrays ``[0:WRITE_STAGE]``. The check's
RTL reader stores element 0 of such an array at the top bit of a vector,
as a small case showed::

    logic p [0:3];  p[0] <= d;  p[s] <= p[s-1];
    read as:        p[3] <= d;  p[2] <= p[3];  p[1] <= p[2];  p[0] <= p[1];

Synthesis names each register by its index (``valid_pipe[1]`` is fed by
``valid_pipe[0]`` in the netlist), so the check pairs the pipeline
registers in reverse. The equivalence checker, with registers not paired by name, proves
the routed netlist equal to the RTL (``make equiv-routed``), and the same
proof fails on the routed netlist with the output buffer of
``dm_data[0]`` changed to an inverter (``make equiv-routed-bad``). A
descending declaration ``[WRITE_STAGE:0]`` gives both tools the same
names. The row stands in the pending list.

Record. No figures had been recorded yet. The next whole run is made with
``--record``.

2 Figures
=========

Setup and hold slack of run 006 by mode and corner, from sign-off's own
extraction, are listed below. No endpoint fails, so every TNS is 0.

======  ==============  ============  ===========
Mode    Corner          Setup WNS     Hold WNS
======  ==============  ============  ===========
func    ss_100C_1v60    +1.567 ns     +0.263 ns
func    tt_025C_1v80    +4.195 ns     +0.117 ns
func    ff_n40C_1v95    +5.051 ns     +0.062 ns
shift   ss_100C_1v60    +1.161 ns     +0.263 ns
shift   tt_025C_1v80    +6.277 ns     +0.117 ns
shift   ff_n40C_1v95    +8.408 ns     +0.062 ns
======  ==============  ============  ===========

The other main figures of run 006 are listed below.

==============================  =========================================
Item                            Run 006
==============================  =========================================
Clock latency, clk_core, slow   5.71 ns (mean at the registers)
Port register skew              0.182 ns (limit 0.5 ns with macros)
Clock pin slew, typical         116.5 ps (limit 150 ps)
Routing, DRC, antenna           0 violations each
LVS                             pass, SRAMs compared at their pins
Cell area, utilization          511,548 um2, 48.1 %
Power, workload, typical        103.1 mW (74.2 mW the macros)
IR drop                         0.68 % (12.2 mV)
Bench throughput                4,096 core cycles per block (limit 5,120)
==============================  =========================================

3 Own checks
============

The scan shift, reset and floorplan checks passed and their bad inputs
failed. The clock slew check passed at first, but the typical-corner
worst of 92 ps lay far under sign-off's 116.5 ps at a register pin: the
check extracted the layout but never read the parasitics back, so it
timed pin loads alone. With the SPEF written and read, the slow corner
showed 40 tree pins over the SDC's 0.30 ns, worst 0.364 ns at
``clkbuf_5_1_0_clk_core/A`` on the trunk. Run 007 deals with it.
