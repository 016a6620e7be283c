.. ===========================================================================
.. runs.rst : table of the FDC layout runs
.. ===========================================================================

==============
FDC runs
==============

Each run that decided something is listed below, with a record of its own
in this folder. Timing is at ss, 1.60 V, 100 C with 5% OCV and the
specification's uncertainty; before the clock tree, clocks are ideal.
From run 002 on, "router" marks the router's own timing (slow corner for
setup, fast corner for hold) and "sign-off" the worst of ``signoff run``
over both modes and all three corners, from its own extraction. Global
routing stops the flow on overflow, so every routed run had none. A run
marked "working" was made on a working tree ahead of the last commit.
Runs 011 on are at the frozen outline; 011 is the trial layout of the
designed clock tree, and 012a failed the check ``crossings`` (run 012).
Runs 020 to 023 are of the release 1.2 metal-only stepping, whose cells
and cell area are the release 1.1 die's. Runs 024 on are of release 2.0;
025b's ECO figure is the round 0 timing at 12.5 ns. Runs 028 on are of
release 3.0, laid out at 10.0 ns; 028a ran without setup repair, and
032, 034 and 035 give sign-off's slack at 13.0, 12.5 and 10.0 ns; 033
holds the trials of the clock tree trim (033b to 033e are in its
record); 035 is the clean checkout with the release bars, 036 the
function checks of the rewritten ``reset_both`` case, and 037 the release
run from a clean checkout. Runs 038 on are of the square derivative
``fdc-sq`` at 10.0 ns; 038 holds the steps of its first layouts and 039
its sign-off and the area trials (both in their records). Run 040 is the
layout of the mended RTL, made and recorded by ``make signoff`` from a
clean checkout, with the square derivative laid out from its netlist.
Run 041 is the layout of the FIFO's write-side mend, made the same way;
041a is its first layout, whose clock skew missed the targets at tt and
ff.

====  =======  ======================  ===============  =========  =========  ========  ========  ===================
Run   Commit   Stage                   WNS (ns)         TNS (ns)   Hold (ns)  Overflow  DRC       Cell area (um2)
====  =======  ======================  ===============  =========  =========  ========  ========  ===================
000   e7e4311  placement               +0.742           0.000      not timed  not run   not run   387,992 synthesized
002a  working  clock tree              +1.101 router    0.000      +0.107     not run   not run   491,468
002b  working  clock tree              +2.047 router    0.000      +0.107     not run   not run   489,952
002c  working  clock tree              +3.500 router    0.000      +0.107     not run   not run   497,780
003   working  routed, GDS             +1.320 router    0.000      +0.117     0         0 router  492,833
004a  working  timing sign-off         +1.173 sign-off  0.000      +0.100     0         not run   not measured
004b  working  timing sign-off         +0.124 sign-off  0.000      +0.095     0         not run   505,042
005   working  layout sign-off         not run          not run    not run    0         9         505,042
006   working  whole sign-off          +1.161 sign-off  0.000      +0.062     0         0         511,548
007a  working  routed                  +2.358 router    0.000      +0.147     0         0 router  511,648
007b  working  routed                  +2.539 router    0.000      +0.137     0         0 router  508,222
007c  working  routed                  +3.508 router    0.000      +0.166     0         0 router  518,183
007d  working  routed                  +3.643 router    0.000      +0.159     0         0 router  498,019
008   working  whole sign-off          +1.304 sign-off  0.000      +0.094     0         0         518,183
009   e5b11fc  whole sign-off          +1.304 sign-off  0.000      +0.094     0         0         518,183
010   working  ECO, timing             +0.977 sign-off  0.000      +0.094     not run   0         518,183
011   working  timing sign-off         +1.182 sign-off  0.000      +0.092     0         0 router  522,759
012a  9e8ec49  whole sign-off          +1.576 sign-off  0.000      +0.084     0         0         514,690
012   79cfd61  whole sign-off          +1.078 sign-off  0.000      +0.090     0         0         504,553
013   99db8e6  ECO, whole sign-off at  +0.593 sign-off  0.000      +0.090     0         0         504,553
               12.5 ns
014   0b7e52c  release, both           +1.078, +0.593   0.000      +0.090     0         0         504,553
               revisions
015   bbcbadf  make signoff, clean     +1.078, +0.593   0.000      +0.090     0         0         504,553
               checkout
016a  working  routed                  +0.996 router    0.000      not run    0         0 router  520,384
016c  working  routed                  +0.689 router    0.000      not run    0         0 router  474,159
016g  working  whole sign-off          +0.748 sign-off  0.000      +0.106     0         0         470,787
016j  working  timing sign-off         +0.909 sign-off  0.000      +0.092     0         0 router  473,858
017   ea53747  make signoff, clean     +0.723, +0.238   0.000      +0.090     0         0         477,026
               checkout, both
               revisions, recorded
018   ea53747  release, both           +0.723, +0.238   0.000      +0.090     0         0         477,026
               revisions
019   080865a  make signoff, clean     +0.723, +0.238   0.000      +0.090     0         0         477,026
               checkout
020   2f5c071  1.1 base rebuilt,       not timed        not timed  not timed  0         0 router  477,026
               clean checkout
021   8653a9c  stepping, whole         +0.723 sign-off  0.000      +0.090     0         0         477,026
               sign-off at 13.0 ns
022   31ad72c  stepping, whole         +0.723, +0.238   0.000      +0.090     0         0         477,026
               sign-off at both
               grades, recorded
023   7a783d4  make signoff, clean     +0.723, +0.238   0.000      +0.090     0         0         477,026
               checkout, four
               configurations,
               release
024   5c964fa  routed, power only      +0.476 router    0.000      +0.111     0         0 router  not measured
025a  ded3cd3  routed, power only      +0.369 router    0.000      +0.103     0         0 router  not measured
025b  working  whole sign-off, ECO     +0.613, +0.127   0.000      +0.100     0         0         475,860
               rounds, trial
026   78ed056  make signoff, both      +0.613, +0.128   0.000      +0.100     0         0         475,860
               revisions, recorded
027   e71c4ec  make signoff, clean     +0.613, +0.128   0.000      +0.100     0         0         475,860
               checkout, release
028a  8ad9f5e  clock tree, 10.0 ns,    -1.859 at 10.0   -472.413   +0.476     not run   not run   393,303 synthesized
               no setup repair
028b  8ad9f5e  routed at 10.0 ns,      +0.430 sign-off  0.000      +0.084     0         0 router  not measured
               timing at 10.0 ns
030a  0d3d275  routed at 10.0 ns,      +0.397 router    0.000      +0.096     0         0 router  514,873
               power only
030b  working  routed at 10.0 ns,      +0.396 router    0.000      +0.099     0         0 router  557,263
               power only
030c  dea9193  routed at 10.0 ns,      +0.660 sign-off  0.000      +0.095     0         0 router  517,255
               timing at 10.0 ns
031   working  clock tree trials,      not timed        not timed  not timed  0         0 router  not measured
               routed at 10.0 ns
032   54c5797  make signoff, three     +2.734, +2.474,  0.000      +0.090     0         0         512,510
               clocks, recorded        +0.738
033a  da2207e  routed at 10.0 ns,      +0.553 router    0.000      +0.106     0         0 router  not measured
               synchronizer fix
033f  54a58a3  routed at 10.0 ns,      +0.604 router    0.000      +0.091     0         0 router  not measured
               clock tree trim
034   54a58a3  make signoff, three     +2.999, +2.764,  0.000      +0.086     0         0         516,117
               clocks, recorded        +0.729
035   e01d242  make signoff, release   +2.999, +2.764,  0.000      +0.086     0         0         516,117
               bars, clean checkout    +0.729
036   9bd1a3a  function checks, new    not timed        not timed  not timed  not run   not run   not measured
               reset_both case
037   74a1d7a  make signoff, release   +2.999, +2.764,  0.000      +0.086     0         0         516,117
               bars, clean checkout    +0.729
038   63d3e47  square, routed, macro   +0.313 router    0.000      +0.034     0         0 router  529,847
               input registers fixed
039   fb3e571  square, sign-off,       +0.320           0.000      +0.017     0         0         527,734
               cell area over bound
040   aa0941d  make signoff, mended    +2.650, +2.390,  0.000      +0.092     0         0         517,276
               RTL, three clocks,      +0.450
               recorded
040   aa0941d  square in the same      +0.671           0.000      +0.042     0         0         524,882
               run, cell area and
               clk_fe over
041a  715038e  routed at 10.0 ns,      +0.564 router    0.000      +0.093     0         0 router  not measured
               clock skew over
041   eb32f56  make signoff, FIFO      +3.011, +2.776,  0.000      +0.102     0         0         515,663
               mend, three clocks,     +0.838
               recorded
041   eb32f56  square in the same      +0.371           0.000      +0.018     0         0         526,153
               run, cell area and
               clk_fe over
====  =======  ======================  ===============  =========  =========  ========  ========  ===================
