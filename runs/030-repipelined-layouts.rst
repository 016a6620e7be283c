.. ===========================================================================
.. 030-repipelined-layouts.rst : layouts of the re-pipelined RTL
.. ===========================================================================

==============================================
Run 030: layouts of the re-pipelined RTL
==============================================

Three RTL versions were laid out to GDS at 10.0 ns with the flow as it
stood (setup repair on, release 2.0's clock tree), each on four or eight
threads, and timed by sign-off's power check at 13.0 ns:

* 030a, butterflies and tracker lanes rebalanced (commit 0d3d275);
* 030b, 030a with the combiner and weights restructured as well
  (working tree, not committed);
* 030c, 030a with the output's skid buffer, the port gate enables, the
  input and control changes and the coefficient unit (commit dea9193).

=========  =================  ===================  ==================  ===========
Run        Router WNS (ns)    Routed cells (um2)   Logic and clock     Power
                              (area-growth)        at 13.0 ns (mW)     (mW)
=========  =================  ===================  ==================  ===========
028b       +0.298             not measured         24.516              98.721
030a       +0.397             514,873              24.972              99.177
030b       +0.396             557,263              25.515              99.720
030c       +0.444             517,255              25.246              99.437
=========  =================  ===================  ==================  ===========

The combiner and weights of 030b met +0.25 ns without setup repair, but
their carry-save rows, kept prefix adders and register copies grew the
routed cells by 42,390 um2, past the 523,400 um2 bound, and logic and
clock by 0.543 mW against 030a, where repair closes the same stages. That
version was dropped.

On 030c, sign-off's timing group at 10.0 ns (``fdc-fast``) passed every
item with +0.660 ns setup and +0.095 ns hold, and its power check on the
2.5 Msps workload gave 116.657 mW, of which 32.251 mW logic and clock
(bound 34.3 mW). The floorplan check read 45.7% placed utilization.

The same RTL (dea9193) laid out without setup repair (``make
path-table``, ``runs/030-repipelined-paths.txt``) misses at 255
endpoints, against 974 for the 2.0 RTL (run 028a): the combiner's 192
(worst -1.134 ns), 46 in the tracker lanes (-0.902 ns) and 17 in the
weights (-0.471 ns). The butterflies, output, input, control,
coefficients and port gates have none. Its readings: worst gate copy
enable +2.220 ns (``u_xbar.fft_write_request[3]`` into ``u_bank3``'s
port gate), ``dm_ready`` to the output registers +0.909 ns, worst macro
read +1.667 ns (``u_bank0``).
