.. ===========================================================================
.. 028-fast-trial.rst : release 2.0 RTL laid out at 10.0 ns
.. ===========================================================================

=============================================
Run 028: release 2.0 RTL laid out at 10.0 ns
=============================================

The RTL of release 2.0 (commit 8ad9f5e) was synthesized and laid out at a
10.0 ns core clock on the 2.0 floorplan, with scan flops, gate copies,
OCV and the 3% setup uncertainty, before any RTL change. Two layouts were
made on eight threads:

* 028a, ``SETUP_REPAIR=0``, through the clock tree: synthesis, placement
  and the tree without setup repair, so that the timing shows the RTL's
  own stages. ``make path-table`` timed it at the slow corner in the
  functional mode and wrote ``runs/028-fast-trial-paths.txt``.
* 028b, the flow as it stood (setup repair on), routed to GDS, and timed
  by sign-off's timing group at 10.0 ns and by its power check at 13.0 ns.

028a misses at 974 endpoints, worst -1.859 ns. The units by worst
endpoint are listed below.

=============  =========  ========  =============================================
Unit           Endpoints  Worst     Worst stage
=============  =========  ========  =============================================
g_bfly[1]      186        -1.859    twiddle to partial products (t + 3)
g_bfly[0]      188        -1.689    twiddle to partial products (t + 3)
u_tracker1     108        -1.411    first-read select and c h product
u_tracker0     114        -1.208    reciprocal to the Kalman step
u_combiner     276        -1.199    beat to the partial products
u_output       35         -0.885    ``dm_ready`` to the data registers
u_weights      15         -0.789    tracker estimate to the squares
u_input        2          -0.538    front-end reset level to the countdown
u_coef         40         -0.414    product to product
u_ctrl         7          -0.275    front-end reset level to the load state
u_bank1..3     3          -0.244    loader write request to the port gate copy
=============  =========  ========  =============================================

The readings that the plan asked for before any RTL change are given in
the table below (``scripts/trial_readings.tcl``, placement parasitics,
slow corner).

================================  =========  =========
Reading                           028a       028b
================================  =========  =========
Worst gate copy enable            -0.244 ns  +0.466 ns
``dm_ready`` to the output stage  -0.885 ns  +0.237 ns
Worst macro read (``u_bank3``)    +1.866 ns  +1.957 ns
Gray pointers, overflow flag      +8.363 ns  +8.365 ns
FIFO words into ``clk_core``      +6.990 ns  +6.978 ns
================================  =========  =========

The worst gate enable is a loader write request into ``u_bank3``'s port
gate, whose copy's clock pin sees the row driver about 1.8 ns before the
registers. The macro reads keep about 1.9 ns of their half period. The
crossings use little of their 10.0 ns bound.

With setup repair, 028b routed with the router's slack at +0.298 ns
setup and +0.091 ns hold. Sign-off's timing group at 10.0 ns passed every
item (slack, clocks, corners, electrical, sdc, constrained, exceptions),
with +0.430 ns setup and +0.084 ns hold, so the router read 0.13 ns below
sign-off. Sign-off's power check at 13.0 ns gave 98.721 mW, of which
24.516 mW logic and clock (release 2.0's layout: 23.891 mW). By class:
clock tree 7.294 mW, registers 8.131, repair buffers 4.401, synthesis
buffers 0.661, combinational logic 4.029. The RTL changes of release 3.0
start from this base: repair closes the 2.0 RTL at 10.0 ns by sizing,
and the restructured stages aim to hold the power that sizing and the
added registers take.
