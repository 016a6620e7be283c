.. ===========================================================================
.. specification.rst : FDC block specification
.. ===========================================================================

=====================================================
Olbiane-FDC frequency-domain diversity combiner
=====================================================

1 Design
========

The FDC block combines the four diversity branches of a troposcatter modem
in the frequency domain. Every block period it takes 128 new samples per
branch, forms a 256-point overlap-save window per branch, transforms the four
windows, tracks the channel of every branch and bin with a scalar Kalman
filter, weights and sums the four spectra, and returns the last 128 samples
of the inverse transform to the demodulator.

The block is one flat level named ``fdc`` in sky130hd, with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. One branch sample arrives every 40
core cycles, so one 128-sample block takes 5,120 core cycles: 66.56 us at the
base period of 13.0 ns and 64.0 us at 12.5 ns (2.0 Msps per branch).

The main figures are listed in the table below.

=====================================  ============================
Figure                                 Value
=====================================  ============================
Core clock period (base revision)      13.0 ns
Core clock period (ECO revision)       12.5 ns
Front-end clock                        32 MHz (31.25 ns)
Branches                               4
Transform length                       256 (overlap-save, 128 new)
Butterfly units (NUM_BUTTERFLIES)      2
Block period                           5,120 core cycles
Processing per block                   about 3,930 core cycles
=====================================  ============================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

``clk_core`` clocks all eight macros, the datapath, the parser and the
output. ``clk_fe`` clocks only the front-end capture and the write side of
the input FIFO. The two clocks are asynchronous. The FIFO (eight words of 97
bits, Gray-coded pointers) is the only logic that both domains share.

2.2 Resets
----------

``rst_core_n`` and ``rst_fe_n`` are active low. Each is asserted
asynchronously and released synchronously to its own clock by a reset
synchronizer. The minimum assertion length of either reset is 125 ns (four
cycles of ``clk_fe``). This length clears every pipeline and handshake that
the reset must clear, including the two-stage synchronizers into the other
domain.

A core reset clears all ``clk_core`` state, including the sticky status
flags and the active configuration, which returns to its reset values. It is
also synchronized into ``clk_fe`` (asserted asynchronously, released after
two ``clk_fe`` edges), where it holds the FIFO write side empty. Words that
arrive on ``fe_data`` during that time are discarded and do not set the
overflow flag. The contents of the tracker-state macros are not cleared.
Instead the tracker replaces them by the initial state (section 8.3) until
the first pilot update after the reset has written every bin.

A front-end reset clears the FIFO write side at once. No word is written
into the FIFO while either reset holds the write side. The slot address and
the full flag of the write side have no asynchronous clear, so at the edge
where a reset lands only the free slot after the last word written can
change, and the clear reaches the read side before any pointer that shows
that slot. In ``clk_core`` the level of ``rst_fe_n`` passes through a
two-stage synchronizer and acts as a synchronous clear. While the clear is
active the FIFO read side is held empty with its read pointer at zero, and
no word is read. The partial block in the input buffers is abandoned, the
next block starts with zeros as its previous half, and the parser waits for
a sample word before it accepts a header. The write pointer reaches
``clk_core`` through four stages, two more than the clear, so the clear is
always seen before the pointer jumps to zero. Processing of a block that was
complete before the reset continues, and the output is not affected.

The first block after either reset uses zeros for the previous half of its
window. No pilot update is made after a core reset until a synchronization
packet has been received.

2.3 Modes
---------

The two sign-off modes are listed below.

=======  ====================================  ==========================================
Mode     Case analysis                         Clocks
=======  ====================================  ==========================================
func     ``scan_en`` = 0, ``scan_mode`` = 0    ``clk_core`` 13.0 ns, ``clk_fe`` 31.25 ns
shift    ``scan_en`` = 1, ``scan_mode`` = 1    both 40 ns (25 MHz)
=======  ====================================  ==========================================

Scan capture uses the functional clocks and is timed in ``func``. Eight scan
chains are stitched after placement: chains 0 to 6 on ``clk_core`` and chain
7 on ``clk_fe``. In ``scan_mode`` the reset synchronizers pass the reset
ports straight through, and every clock gate is forced on by ``scan_en``.

3 Ports
=======

The ports, their timing and their behaviour are given in the interface
document (FDC interface, sections 1 to 4). Each interface has one edge of the
outline: the front-end stream south, the demodulator stream north, the status
flags east, and clocks, resets and scan west.

4 Number formats
================

All arithmetic is two's complement integer arithmetic. Two operators are
used throughout.

* rnd(x, s) = floor((x + 2^(s-1)) / 2^s) for s >= 1, and rnd(x, 0) = x.
  This is round half up, done as an addition and an arithmetic right shift.
* sat_n(x) clamps x to the n-bit signed range [-2^(n-1), 2^(n-1) - 1].

The formats are listed in the table below. A complex word holds I in its
upper half and Q in its lower half.

==========================  =================================  ==================================
Quantity                    Format                             Notes
==========================  =================================  ==================================
Front-end sample            12-bit signed I and Q              full scale -2048 to 2047
Input-buffer word           {8'b0, I[11:0], Q[11:0]}           as received
Bank word (spectrum, time)  {I[15:0], Q[15:0]}                 signed
Loaded sample               I << 4, Q << 4                     from the 12-bit sample
Twiddle                     16-bit signed, 14 fraction bits    1.0 = 16384
Estimate h                  11-bit signed I and Q              sat_11
Covariance P, q, r, P0, s   10-bit float (section 4.1)         unsigned
Coefficient a, c            16-bit unsigned, 15 fraction bits  1.0 = 32768, at most 32768
Block sum Q                 40-bit unsigned, 16 fraction bits  saturating
Gain K (fixed)              16-bit unsigned, 15 fraction bits  at most 32768
Output sample               {I[15:0], Q[15:0]}                 bank word as stored
==========================  =================================  ==================================

4.1 The 10-bit float
--------------------

A 10-bit float holds a 5-bit exponent e in bits [9:5] and a 5-bit fraction
f in bits [4:0]. Its value is (32 + f) / 32 * 2^(e - 15) for e >= 1, and 0
for e = 0. The result of every operation is either 0 (all bits zero) or has
e >= 1. The largest value, 0x3FF, is 1.96875 * 2^16. There are no
infinities and no NaNs. A result above the range saturates to 0x3FF, and a
result below 2^-14 is flushed to 0. Rounding is round half up on the
mantissa.

The operations follow the alignment and normalization of the floating-point
adder and multiplier of the reference documents (Floating-Point Adder in
VHDL; Half-Precision Float Multiply in VHDL), reduced to this width. For
operands x = (ex, fx) and y = (ey, fy), with mantissas mx = 32 + fx and
my = 32 + fy:

* mul(x, y): 0 if either operand is 0. Otherwise p = mx * my (1,024 to
  3,969) and e = ex + ey - 15. If p >= 2048 the mantissa is m = rnd(p, 6)
  and e = e + 1, else m = rnd(p, 5). If m = 64, m = 32 and e = e + 1.
  Then e >= 32 gives 0x3FF, e <= 0 gives 0, and otherwise the result is
  (e, m - 32).
* add(x, y): if one operand is 0 the result is the other. Otherwise the
  operands are ordered so that ex >= ey, d = ex - ey, and
  s = (mx << 8) + ((my << 8) >> d), where the shift drops the bits that
  fall off (a shift of 14 or more gives 0). If s >= 2^14 then
  m = rnd(s, 9) and e = ex + 1, else m = rnd(s, 8) and e = ex. If m = 64,
  m = 32 and e = e + 1. Then e >= 32 gives 0x3FF.
* gain(p, s), the Kalman gain p / s for 0 < p <= s: the reciprocal of
  s = (es, fs) is taken first, with an exponent that is not limited:
  (er, mr) = (30 - es, 32) for fs = 0, and (29 - es, 32 + T(fs)) for
  fs >= 1, where T(f) = floor((4128 + f) / (64 + 2f)) - 32 is 2048 / (32 + f)
  rounded half up, less 32 (a table of 31 values). The product is then
  formed as in mul, with p = mp * mr and e = ep + er - 15. The gain is 0
  for p = 0, and it never exceeds 1.0 for p <= s. Because the reciprocal's
  exponent is kept, the gain stays correct for every s, also for the
  largest float, whose reciprocal lies below the float's range.
* tofix(x), the gain in 15 fraction bits: 0 for e = 0, otherwise
  min(32768, v) with v = (32 + f) << (e - 5) for e >= 5 and
  v = rnd(32 + f, 5 - e) for e < 5.
* Block sum to float, from a 40-bit unsigned Q with 16 fraction bits: 0 for
  Q = 0. Otherwise L is the position of the leading one, e = L - 1, and the
  mantissa is m = rnd(Q, L - 5) for L >= 5 or Q << (5 - L) for L < 5. If
  m = 64, m = 32 and e = e + 1. e <= 0 gives 0 and e >= 32 gives 0x3FF.
* Coefficient to float, from a 16-bit unsigned value v with 15 fraction
  bits: the same rule with e = L (the value has 15 fraction bits, so the
  bias cancels).
* Float to block sum, qfix(x): 0 for e = 0, (32 + f) << (e - 4) for
  e >= 4, and rnd(32 + f, 4 - e) otherwise.
* Float to integer, sint(x), for the noise term: 0 for e = 0,
  (32 + f) << (e - 20) for e >= 20, and rnd(32 + f, 20 - e) otherwise.

Examples: 1.0 is 0x1E0, 0.5 is 0x1C0, 3.0 is 0x210, and the default initial
covariance 0x3FF is 129,024.

5 Memories
==========

All eight memories are the kit's 512 x 32 1rw1r macro behind the wrapper
``fdc_sram``. Port 0 is used only for writes and port 1 only for reads. A
read request presented in cycle t returns its word in cycle t + 2, from a
register placed at the macro's port 1 pins. A write request presented in
cycle t is registered in the wrapper and written at the rising edge that
ends cycle t + 1. A read of the same address must therefore be requested in
cycle t + 2 or later. The block never reads and writes one address at the
same edge.

The contents and address maps are listed below.

================  =======================================  ==============================
Instance          Contents                                 Address
================  =======================================  ==============================
``u_ib0``         input buffer, branches 0 and 1           {branch bit, slot[7:0]}
``u_ib1``         input buffer, branches 2 and 3           {branch bit, slot[7:0]}
``u_bank0`` to 3  transform banks                          {half, branch[1:0], n[7:2]}
``u_ts0``         tracker state, branches 0 and 1          {branch bit, n[7:0]}
``u_ts1``         tracker state, branches 2 and 3          {branch bit, n[7:0]}
================  =======================================  ==============================

5.1 Input buffers
-----------------

Sample j (0 to 127) of a block is written to slot {in_half, j[6:0]}, where
in_half alternates from block to block. The window of a block is the 128
slots of the other half (the previous block, oldest) followed by its own 128
slots.

5.2 Transform banks
-------------------

Each half holds the four branch spectra of one block. The half used by a
block is the parity of the number of blocks processed since reset. Element n
(0 to 255) of branch r is stored in bank (f(n) + r) mod 4 at word
{half, r, n[7:2]}, where the bank index is

    f(n) = 2 * n[0] + (n[7] ^ n[6] ^ ... ^ n[0]).

For a fixed bank and branch, f(n) fixes n[0] and the parity of n, so
n[7:2] names the element uniquely. The parity term differs between the two
operands of every radix-2 butterfly. Two butterflies issued together are
chosen so that their first operands differ in n[0] only when the span is
above 1, and in n[1] only when the span is 1, so their four operands lie in
four different banks. The rotation by r places element n of the four branches in four
different banks, so the combiner reads one bin of every branch in one cycle.

5.3 Tracker state
-----------------

The state word of one branch and bin is {h_I[10:0], h_Q[10:0], P[9:0]}:
bits 31:21, 20:10 and 9:0. The bin address n is the storage position in the
banks (bin k = bitrev8(n)).

6 Block schedule
================

A block starts when its 128th sample has been written to the input buffers.
If the previous block is still being processed at that moment, the new block
is dropped (it produces no output) and ``st_block_drop`` is set. At the
stated input rate this cannot happen. At the start of a block, a
configuration completed before it becomes active (section 10), the block
scalars of section 8.2 are computed, and the pilot flag of the block is
fixed (section 10.3).

The phases of one block are listed below with their lengths at two
butterfly units.

=============================================  =========================  ============
Phase                                          Ports                      Cycles
=============================================  =========================  ============
Load four windows                              ib port 1, bank port 0     516
Forward transforms, branch 0 to 3, 8 passes    all bank ports             4 x (3 + 8 x 72)
Track, weigh and combine, 2 cycles per bin     ts ports, bank ports       512 + 24
Inverse transform, 8 passes                    all bank ports             3 + 8 x 72
Total                                                                     about 3,950
=============================================  =========================  ============

The output of the block is read from its half after the inverse transform
(section 11), in cycles when no other unit reads the banks.

With ``dm_ready`` held high, the block's ``dm_last`` is transferred at the
4,096th ``clk_core`` rising edge after the ``clk_fe`` edge that transferred
its 128th sample word. The figure is the same at every word rate and clock
grade of this specification (every block of the workload at 13.0 and
12.5 ns, and of its 2.5 Msps stream at 10.0 ns, gave 4,096). The
test cases that cut a block by a core reset are written against it
(FDC reference model, section 2). With one butterfly unit
(``NUM_BUTTERFLIES`` = 1) the front end sends at most one sample word every
64 core cycles on average, and ``dm_last`` is transferred at the 6,656th
edge.

6.1 Loading
-----------

The loader reads both input buffers in step, in the order {window index,
branch bit}: in cycle 2i + b it reads slot i of the window of branch b from
``u_ib0`` and of branch 2 + b from ``u_ib1`` (i = 0 to 255, oldest first).
Window index i < 128 is the previous half, i >= 128 the block's own half.
The loaded value is {I << 4, Q << 4}, or zero where i < 128 and the
previous half is not valid (first block after a reset or a
synchronization). Element n = i of branch r is written to the banks as in
section 5.2. The load starts in the cycle in which the block is accepted,
and old slot i is read by cycle 2i + 1 of the load. The writer of the next
block needs two cycles for each sample word, so it cannot overtake the
loader at any front-end rate (at the stated rate it reaches old slot i
about 40(i + 1) cycles after the block start).

7 Transform engine
==================

7.1 Twiddles
------------

For m = 0 to 127, C(m) = round(16384 cos(2 pi m / 256)) and
S(m) = round(16384 sin(2 pi m / 256)), where round(x) = floor(x + 0.5)
(no value lies on a half). The forward twiddle is W^m = C(m) - j S(m) and
the inverse twiddle is C(m) + j S(m). The table is generated with the
model.

7.2 Forward transform
---------------------

The forward transform is a radix-2 decimation in frequency over the
natural-order window, in place, with bit-reversed output: after it, element
n holds bin bitrev8(n). Pass p (0 to 7) has span L = 128 >> p and pairs the
elements n and n + L for every n with n & L = 0. The twiddle index is
m = (n mod L) << p. With A and B the elements at n and n + L, v = A - B:

* X = sat_16(rnd(A + B, 1)), each component;
* Y_I = sat_16(rnd(v_I C(m) + v_Q S(m), 15)),
  Y_Q = sat_16(rnd(v_Q C(m) - v_I S(m), 15)).

X is written to n and Y to n + L. Every pass halves the signal, so the
stored spectrum is the transform of the loaded window divided by 256.

7.3 Inverse transform
---------------------

The inverse transform is a radix-2 decimation in time over the bit-reversed
combined spectrum of branch 0, in place, with natural-order output. Pass p
(0 to 7) has span L = 1 << p and pairs n and n + L for n & L = 0, with
m = (n mod L) << (7 - p). With t_I = B_I C(m) - B_Q S(m) and
t_Q = B_Q C(m) + B_I S(m):

* X = sat_16(rnd(A * 16384 + t, 15)), each component, written to n;
* Y = sat_16(rnd(A * 16384 - t, 15)), written to n + L.

Element n (0 to 255) then holds output sample n of the window. Samples 128
to 255 are the block's output. The first half is discarded.

7.4 Schedule and loop
---------------------

Each pass issues two butterflies per cycle for 64 cycles, then waits 8
cycles for the last write before the next pass reads, so a pass takes 72
cycles. The order of butterflies within a pass is free, because no two
butterflies of a pass share an element. From the rising edge that latches a
butterfly's read address into the macros to the edge that writes its
results is at most 8 cycles. The stages are listed below, by the edge that
ends each cycle after the one in which the read is requested (t).

=====  ===============================================================
Edge   Stage
=====  ===============================================================
t      macro latches the read address
t + 1  read register at the macro's port 1 pins
t + 2  operand crossbar register with the forward pre-subtractor
       (A - B), radix-4 Booth digits of the twiddle, A registered
t + 3  Booth rows of the twiddle multiply, carry-save tree to four
       rows, forward X = rnd(A + B, 1)
t + 4  carry-save tree to two rows, inverse term A * 16384, carry out
       of bits 14 to 0
t + 5  final adders of bits 32 to 15, scaling and saturation
t + 6  write crossbar register
t + 7  write register at the macro
t + 8  macro write
=====  ===============================================================

Release 3.0 rebalanced these stages for the 10.0 ns clock without adding
one (section 18). The twiddle is recoded a stage ahead of the multiply, so
that the multiply stage only selects rows. The adders of the tight stages
are carry trees kept through synthesis, and each component's Booth rows
read their own copy of the multiplicand registers.

8 Channel tracking
==================

8.1 Pilot
---------

The pilot spectrum is X_k = j^s(k) for bins k = 0 to 255, where s(k) comes
from a 9-bit shift register x, loaded with 0x1FF. For k = 0 to 255 in turn,
s(k) = x[1:0], and then x is shifted twice, each time as
x = {x[7:0], x[8] ^ x[4]}. The transmitted pilot is the 256-sample time
sequence whose transform is proportional to X. It is sent over three
consecutive blocks: its second half (a cyclic prefix), then all 256
samples. The third block is the pilot block. Its window holds exactly the
256 pilot samples, and the prefix absorbs path delays of up to 128 samples.
The estimate is exact for paths that arrive 0 to 128 samples after the
pilot reference. The front end places the synchronization so that the
earliest path arrives at or after it; for a path that arrives d samples
early it must repeat the first d pilot samples after the pilot (a cyclic
suffix).

For a bin at storage position n, with k = bitrev8(n) and Y the stored
spectrum of the branch, the pilot observation is z = Y conj(X_k), each
component then rounded as rnd(., 2). No multiplier is needed:
s = 0 gives (Y_I, Y_Q), s = 1 gives (Y_Q, -Y_I), s = 2 gives (-Y_I, -Y_Q)
and s = 3 gives (-Y_Q, Y_I).

8.2 Block scalars
-----------------

The stored state of each branch and bin is its estimate after the last
pilot update. Every block predicts from it with two scalars that are kept
at full precision: c = a^m and Q = q (1 + a^2 + ... + a^(2m-2)), where m is
the number of blocks since the last pilot update (or since the core reset).
They are computed once per block, at its start, from registers c_prev
(reset 32768) and Q_prev (reset 0) with the active a and q:

* c = rnd(c_prev * a, 15);
* a2 = rnd(a * a, 15);
* Q = min(2^40 - 1, qfix(q) + rnd(a2 * Q_prev, 15)).

After a processed pilot block c_prev = 32768 and Q_prev = 0; after any
other block, a dropped one included, c_prev = c and Q_prev = Q. The tracker
uses C2 = the float of rnd(c * c, 15) (coefficient to float) and QF = the
float of Q (block sum to float).

8.3 Predict and update
----------------------

For each branch and bin the tracker reads the state word. Until the first
pilot update after a core reset has written every bin, the read word is
replaced by h = 0 and P = P0 (the active configuration's). Then:

* h' = rnd(c * h, 15), each component;
* P' = add(mul(C2, P), QF).

On a block that is not a pilot block, h' is the estimate used by the
weights and nothing is written back. On a pilot block:

* e = z - h', each component (15 bits);
* S = add(P', r), K = gain(P', S) and Kf = tofix(K);
* h = sat_11(h' + rnd(Kf * e, 15)), each component;
* P = mul(K, r);

and {h, P} is written back and used by the weights. P = K r equals
(1 - K) P' and keeps its precision when K rounds to 1. From the edge that
latches a state read address into the macro to the edge that writes the
updated word is at most 10 cycles. The stages of a tracker lane are listed
below, by the cycle whose closing edge loads the stage's registers,
counted from the cycle in which the state read is requested (t). The
estimate (``est_valid``, ``est_i``, ``est_q``) and the write request are
valid in t + 9, and the macro writes at the edge that ends t + 10.

=========  ==============================================================
Cycle      Stage
=========  ==============================================================
t + 1      macro read, read register at the wrapper
t + 2      first-update select from the lane's own copies, mul(C2, P),
           c h as four byte products in carry-save rows
t + 3      P' = add(mul(C2, P), QF), carry of the h' sum from bits 14 to 8
t + 4      S = add(P', r), h' (carry tree), observation registered
t + 5      reciprocal and gain product, e = z - h' (carry tree)
t + 6      K rounded, mantissa and shift of Kf, 3 e
t + 7      P = mul(K, r), Kf e + (2 h' + 1) 2^(14 - s) with radix-4
           digits of the mantissa and 3 e
t + 8      h = sat_11 of the shifted sum, into the estimate and state
           write registers
t + 9      write register at the wrapper
t + 10     macro write
=========  ==============================================================

The pass constants (the first-update flags, c, C2, QF, r and P0) are
copied into each lane on every edge of its gated clock. They change only
at a block start or after the lane's last write of a pass, so a copy that
is one cycle late always equals its source while a bin is in the lane,
which an assertion in the lane checks in every testbench run.

9 Weights and combining
=======================

The weights are conj(h_b) g with g = 1 / (sum over b of \|h_b\|^2 + s), where
s is 0 for maximal-ratio combining and sint(noise term) for MMSE. They are
applied as one scaled sum. For each bin:

* A = sum over b of conj(h_b) Y_b, exactly (conj(h) Y has the components
  h_I Y_I + h_Q Y_Q and h_I Y_Q - h_Q Y_I);
* S = sum over b of (h_I^2 + h_Q^2) + s, which is below 2^24;
* if S = 0, the combined bin is 0;
* otherwise L is the position of the leading one of S, the 9-bit mantissa
  is M = S >> (L - 8) for L >= 8 or S << (8 - L) for L < 8, and
  G = floor((2^18 + M) / (2 M)), which is 2^17 / M rounded half up
  (257 to 512);
* each component of the combined bin is
  limit(rnd(A G, L - 2)) for L >= 2 and limit(A G << (2 - L)) for L < 2,
  where limit clamps to [-23170, 23170];
* the combined bin is multiplied by (-j)^k, k = bitrev8(n): k mod 4 = 0
  gives (C_I, C_Q), 1 gives (C_Q, -C_I), 2 gives (-C_I, -C_Q) and 3 gives
  (-C_Q, C_I).

The result overwrites branch 0's element n. The limit keeps the inverse
transform from wrapping. The factor (-j)^k delays the combined signal by 64
samples. Matched weights are anti-causal (conj(H) advances a delayed path),
so without the delay the last samples of every output block would wrap
around the window. With it, combined responses from -64 to +64 samples are
kept correct.

With the pilot at per-bin magnitude c in the stored spectrum, the combined
bin is 8192 D / c for a transmitted bin D, so data at the pilot's level
gives combined bins of about 8192 and output samples of about 512 rms.

10 Configuration
================

10.1 Packets
------------

A configuration packet is a header word, its payload words and a check
word, all sent as tagged words (``fe_data[96]`` = 1). The fields are listed
below. Bits not listed are reserved, should be zero, and are covered by the
check word.

=============  ================  ===============================================
Word           Bits              Field
=============  ================  ===============================================
header         95:88             type: 0x01 configuration, 0x02 synchronization
header         87:80             payload length in words: 1 for 0x01, 0 for 0x02
payload        95:88             pilot period in blocks (3 to 255)
payload        87:72             a, 15 fraction bits (at most 32768)
payload        71:62             q (10-bit float)
payload        61:52             r (10-bit float)
payload        51:42             P0 (10-bit float)
payload        41:32             noise term s for MMSE (10-bit float)
payload        31                mode: 0 maximal-ratio, 1 MMSE
check          95:0              bitwise inverse of the XOR of all earlier words
=============  ================  ===============================================

A packet is malformed if its type is unknown, its length does not match its
type, its check word is wrong, its pilot period is below 3, its a is above
32768, or a sample word arrives before its check word. A malformed packet
is dropped whole and sets ``st_cfg_error``. The parser then ignores tagged
words until a sample word arrives. A sample word that interrupts a packet
is still written as a sample, and it also ends the wait, so the next tagged
word is taken as a header. After either reset the parser also waits for a
sample word before it accepts a header. A packet cut by a reset does not
set ``st_cfg_error``. Reserved bits are not checked.

From release 1.2 a packet whose a is 0 is also malformed, so the valid range
of a is 1 to 32768. It is dropped whole and sets ``st_cfg_error`` like any
other malformed packet, and the active and pending configurations are kept.
With a = 0 every estimate would be cleared at each prediction, and every
block but the pilot blocks would be sent as zeros. Release 1.1 accepts a = 0.

10.2 Active configuration
-------------------------

A configuration packet that completes is held as pending and becomes active
at the next block start, so a block never mixes configurations. Stream order
decides: a packet whose check word comes before a block's 128th sample word
applies to that block. A front-end reset keeps a pending configuration. Of two
packets completed before one block start, the later one is applied. The
reset values are listed below.

==============  ===============  ==================
Field           Reset value      Meaning
==============  ===============  ==================
pilot period    16               blocks
a               0x8000           1.0
q               0x160            0.0625
r               0x1E0            1.0
P0              0x3FF            129,024 (largest)
noise term      0x1E0            1.0
mode            0                maximal-ratio
==============  ===============  ==================

The reset value of q is 0x160 (0.0625), so that the tracker at the reset
configuration keeps a gain well above zero however many pilot blocks it has
taken. A configuration packet still sets q to any value, 0 included. From
release 2.0 ``u_parser.cfg_q`` holds q itself and resets to 0x160 on set
and reset flops, as r, P0 and the noise term do, so a scan read gives q. The
release 1.2 stepping stored q XOR 0x160 on the reset-to-0 flops of release
1.1 and read it through inverters on bits 5, 6 and 8. Release 1.1 reset q
to 0.

10.3 Synchronization and the pilot phase
----------------------------------------

A synchronization packet makes the next sample word sample 0 of a new block
and the first sample of a pilot. A partial block in progress is dropped
without output, and the new block has no valid previous half. A pilot
countdown is set to 2 for the new block. At each block start, the block is
a pilot block if the countdown is 0, and the countdown is then reloaded
with the active pilot period minus 1; otherwise it is decremented. The
countdown steps at every completed block, also one that is dropped
because the previous block is still processed, and a reload uses the period
that takes effect at that block start. Before the first synchronization
packet after a core reset, no block is a pilot block. A front-end reset
does not clear the countdown.

11 Output
=========

The output of a block is its samples 128 to 255 (section 7.3), read from
branch 0 of its half in order, sent on ``dm_data`` with ``dm_last`` on the
128th. The output reads the banks only in cycles when no other unit reads
them (the load phase, the gaps of the combine phase, the drain cycles of
each pass, and the idle time). It keeps an eight-word FIFO ahead of the
port. Blocks are sent in order.

The port stage is a two-word skid buffer, so that ``dm_ready`` reaches
registers through one gate. The FIFO is popped from registers alone,
whenever the skid word is empty and the FIFO holds a word. The output
register loads when ``dm_ready`` is high or ``dm_valid`` is low, from
the popped word or else from the skid word, and a word popped while the
demodulator stalls waits in the skid register. ``dm_valid``,
``dm_data`` and ``dm_last`` come straight from registers, ``dm_valid``
never depends on ``dm_ready`` in the same cycle, and a stalled word holds
until it is taken. A cut block therefore has at most 10 words in flight
beyond the banks (eight in the FIFO and its reads, one in the skid
register, one at the port), against 9 in release 2.0.

The demodulator must take the whole block before the load of the block
after next begins, since that load overwrites the same half. If it has not,
the samples of the block that have not yet been read from the banks are
sent as zeros, so ``dm_last`` still ends the block after 128 samples, and
``st_overrun`` is set as the first such zero enters the output FIFO, up to
10 words before it reaches the port. Samples already in
the FIFO are sent as read. Every block older than the two newest is sent
as zeros. A block that finishes while 255 blocks wait takes the place of
one of the zero-filled blocks, which is not sent, and sets ``st_overrun``.

12 Units
========

The RTL has one module per file. The units, and the interfaces between
them, are listed below.

=====================  ===============================================================
Module                 Function
=====================  ===============================================================
``fdc``                top level, macros and clock gates
``fdc_fe_fifo``        eight-word asynchronous FIFO with Gray pointers
``fdc_input``          sample writes to ``u_ib*``, block and pilot countdown
``fdc_parser``         configuration packets, pending and active configuration
``fdc_loader``         windows from ``u_ib*`` to the banks
``fdc_fft_seq``        pass and butterfly addressing, bank mapping, twiddles
``fdc_bfly``           radix-2 butterfly (NUM_BUTTERFLIES copies)
``fdc_xbar``           bank port crossbar and arbitration
``fdc_coef``           block scalars c, C2 and QF
``fdc_fp10``           10-bit float multiply, add, reciprocal and conversions
``fdc_tracker``        predict and update of one branch and bin per cycle (2 lanes)
``fdc_weights``        per-bin power sum and reciprocal
``fdc_combiner``       bin sequencing, complex multiply-accumulate, write-back
``fdc_output``         output reads, FIFO and ``dm_*`` handshake
``fdc_ctrl``           block schedule, status flags, clock-gate enables
``fdc_sram``           macro wrapper with read and write registers
``fdc_cg``             clock gate (sky130 sdlclkp) with test enable
``fdc_sync``           two-stage synchronizer
``fdc_rst_sync``       reset synchronizer with scan bypass
=====================  ===============================================================

12.1 Bank requests
------------------

Every unit that uses the banks presents its requests per bank to
``fdc_xbar``, which drives the four wrappers. In any cycle each bank takes
at most one read and one write. The schedule keeps the loader, the
transform engine and the combiner apart in time. The output unit is granted
a read only in a cycle in which neither the transform engine nor the
combiner requests one. The transform engine and the combiner drive their
read requests from registers, so the grant has no combinational path from
the output unit's own request. Read data is returned to every unit from the
wrappers' registers two cycles after the request.

From release 3.0 the write requests reach each wrapper's port gate through
an OR of registers alone. The transform engine's request is a kept copy of
its write enable. The write address and data are selected by priority: the
transform engine, then the combiner while a flag set by combiner reads and
cleared by transform reads is high, then the loader. The schedule makes the
flag exact, because the combiner writes only after its own reads and the
loader only after the next transform's reads, and assertions check both
in every testbench run. A wrapper's write address and data registers load
on every edge of its port gate and are used only with a write request. The
read address of an idle bank is the output unit's.

12.2 Schedule handshakes
------------------------

``fdc_ctrl`` starts each phase with a one-cycle start pulse and waits for a
one-cycle done pulse. The transform engine takes a branch number and a
direction with its start. The clock gates of the butterfly units, tracker
lanes, combiner, loader and output stage are enabled from the edge that
starts their phase until the edge that ends their done cycle, because a
done pulse must also fall on a clock edge. They are also enabled while the
core reset is asserted (section 14).

12.3 Clock gates
----------------

Every clock gate is an ``fdc_cg``, the library's latch-based gate with a
test enable, and ``scan_en`` holds every gate open in scan shift. The five
phase gates of section 12.2 stand at the top level and take their enables
from ``fdc_ctrl``. From release 2.0 twelve unit gates stand inside the
units whose registers load rarely, each on an enable that is the union of
its registers' load conditions. A register whose load condition equals its
gate's enable loads on every gated edge, so it has no recirculation mux.
The gates are listed in the table below with their registers in release
3.0 and their share of open cycles in the workload run (``make
gate-duty``, 81,327 cycles, runs 032 and 034).

=========================  ============================================  =====  =========================  ======
Gate                       Registers                                     Bits   Enable                     Open
=========================  ============================================  =====  =========================  ======
``u_cg_bfly``              butterfly units                               1,420  ``cg_en_bfly``             50.0%
``u_cg_track``             tracker lanes                                 1,359  ``cg_en_track``            9.2%
``u_cg_comb``              weights and combiner                          1,828  ``cg_en_comb``             9.2%
``u_cg_load``              loader                                        204    ``cg_en_load``             8.9%
``u_cg_out``               output stage                                  377    ``cg_en_out``              12.3%
``u_coef.u_cg_busy``       every register of the unit                    372    busy, block start or drop  2.18%
``u_parser.u_cg_packet``   check sum, payload, pending configuration     226    ``tag_valid``              0.01%
``u_parser.u_cg_active``   active configuration                          65     apply with a packet        0.001%
                                                                                pending
``u_input.u_cg_word``      input word                                    97     word taken from the FIFO   2.21%
``u_ib*.u_cg_port``        write address and data, read data             65     write request or read in   12.8%
                                                                                flight
``u_bank*.u_cg_port``      write address and data, read data             73     write request or read in   58.7%
                                                                                flight
``u_ts*.u_cg_port``        write address and data, read data             73     write request or read in   8.8%
                                                                                flight
=========================  ============================================  =====  =========================  ======

The layout copies each gate to every clock row where it has registers
(section 14), so a gate costs its copies, about 20 uW a copy at the
workload with release 2.0's balance cells. Release 3.0 has no balance
cells, and the inventory keeps the 20 uW figure as its cost. A group is gated only where its registers'
saving clears that cost with margin. The registers left on the free core
clock (558 bits in release 3.0, 553 in 2.0) are listed with a reason each
in the clock-gate inventory (runs 032 and 034; run 024 for 2.0): synchronizer stages, registers that load every
cycle (the transform sequencer's pipeline, the bank crossbar's write
registers, the request flags of the SRAM wrappers, the parser's pulse
outputs), registers whose enable fires on every input word, the phase
state and gate enables of ``fdc_ctrl``, which could not open their own
gate, the transform counters (about 31 uW to save against a 20 uW copy),
and groups too small for a copy.

The unit gates are closed during a core reset. Every register behind
them that must hold a value after the reset has an asynchronous reset,
and the others (the check sum, payloads, write address and data, the
coefficient unit's datapath) are loaded before they are read. A
simulation must therefore lower the reset after time zero, so that those
flops see its falling edge.

13 Floorplan
============

The outline is about 3:1, with the long edges facing the front end (south)
and the demodulator (north). The core is the one frozen with the RTL
(section 17): 4,313 x 1,438 um, which gives 46% utilization (macros,
placed cells and taps over the core, as sign-off counts it) with the areas
of the routed block at the freeze. The floorplan script takes these two
sizes and snaps them to the placement grid (0.46 um sites, 2.72 um rows).
Everything else follows from them:

* The height holds the two macro rows (2 x 416.5 um), the central channel
  of 330 um and two outer strips, which share what is left. With macros on
  row boundaries the channel is 328.7 um and the strips 138.7 um (south)
  and 138.3 um (north).
* Each row holds four macros at a pitch of 833.3 um (683.1 um of macro and
  a gap of 150.2 um), 3,182.4 um in all, centred in the core. That leaves
  564.4 um of free core beyond each end of the rows.
* The die adds a 10 um margin on every side.

The sizes of the current layout are given in the table below.

==================================  ================================
Size                                Value
==================================  ================================
Die                                 4,333.2 x 1,460.6 um (6.329 mm2)
Core                                4,313.0 x 1,438.9 um (6.206 mm2)
Aspect ratio                        2.97
Central channel                     328.7 um
Outer strips (south, north)         138.7 um, 138.3 um
Gaps between macros                 150.2 um
Free core beyond each macro row     564.4 um
Macro area (8 x 683.1 x 416.5 um)   2.276 mm2
Tap area                            0.063 mm2
==================================  ================================

The macros stand in two rows of four along the length. Every macro faces
its read port (port 1) towards the central channel, because the
half-period read path must end in a register right at those pins.

=====  ==================================================  ===========  ===============
Row    Macros, west to east                                Orientation  Port 1 faces
=====  ==================================================  ===========  ===============
North  ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``  MX           south
South  ``u_ib0``, ``u_ib1``, ``u_ts0``, ``u_ts1``          R0           north
=====  ==================================================  ===========  ===============

Macros sit on the placement grid with a 10 um halo, and no row beside a
macro is shorter than 15 um. The front-end pins are spread along the south
edge under ``u_ib0`` and ``u_ib1``, the demodulator pins along the north
edge above the middle of the bank row, the status pins on the east edge,
and the clock, reset and scan pins on the west edge. Signals are routed on
met1 to met4, and the supplies use met4 and met5.

13.1 Synchronizers
------------------

Every synchronizer of the RTL (the instances of ``fdc_sync`` and
``fdc_rst_sync``, listed from the RTL hierarchy by the layout scripts)
is placed as one group right after the first global placement: one row
of stages for each bit, the first stage next to its source, and the
group fixed before any repair. For the FIFO's pointer and flag
synchronizers the source is the register in the other clock, which is
fixed beside the group. For the reset synchronizers and the front-end
reset into the core the source is a pin, so the group stands at the west
core edge beside that pin, and the source is the port's input buffer,
which sign-off requires between a switching port and logic. The nets
between stages and the net into each first stage are kept from repair,
so that only a wire joins them. Scan stitching takes the same groups,
runs each group's stages in order, and ends no chain on a stage.

The project's synchronizer check reads the routed layout and sign-off's
timing at each configuration's own core period (13.0, 12.5 and 10.0 ns).
It requires a direct connection from stage to stage and from the source
to the first stage, at most 25 um between consecutive stages (next to
each other in one row, or with one tap cell between them), at most 40 um
from a source register and at most 150 um from a pin, and a resolution
slack (the stage-to-stage setup slack at the slow corner, read from
sign-off's report) of at least 6.0 ns at every core period.

The limit comes from the synchronizers' mean time between failures. For
a synchronizer of N stages, MTBF = exp(t_r / tau) / (Tw f_clk f_data),
where t_r is the sum of the resolution slacks of stages 2 to N, f_clk is
the rate of the destination clock and f_data the toggle rate of the
source. The stage flop (``sdfrtp_1`` with SCE low) has tau = 103.8 ps and
Tw = 51.7 ps at ss, 1.60 V, 100 C, from circuit simulation of the PDK's
cell netlist (run 029). A Gray pointer changes one bit per word, and at
most one word moves per 40 core cycles over any long interval, because a
full FIFO stops writes. The overflow flag, the front-end reset level and
the reset releases are taken at one event per second. The target is
10^9 years for all seven synchronizers together. With every stage pair
at 4.8 ns it is met at all three periods, and the read pointer into
``clk_fe`` sets that figure. The limit allows for a tau 20% larger than
simulated (5.8 ns) and is rounded up to 6.0 ns. A stage pair with only a
wire between its stages has about 11.1 ns of slack at 13.0 ns, 10.7 ns
at 12.5 ns and 8.2 ns at 10.0 ns, so the former limit of 10 ns could not
hold at 10.0 ns. The window of a reset released near the clock edge was
not characterized, and the D window stands in for it. The MTBF of each
synchronizer at 10.0 ns with wire-only stage pairs (``make sync-mtbf``)
is given in the table below.

===============================  =========  =======  ============  =============
Synchronizer                     Clock      Stages   Toggle rate   MTBF (years)
===============================  =========  =======  ============  =============
``u_fe_fifo.u_wr_gray_sync``     clk_core   4        2.5 MHz       5.5e91
``u_fe_fifo.u_rd_gray_sync``     clk_fe     2        2.5 MHz       3.5e109
``u_fe_fifo.u_overflow_sync``    clk_core   2        1 Hz          1.7e29
``u_fe_fifo.u_fe_rst_sync``      clk_core   2        1 Hz          1.7e29
``u_rst_core``                   clk_core   2        1 Hz          1.7e29
``u_rst_fe``                     clk_fe     2        1 Hz          8.7e115
``u_rst_core_fe``                clk_fe     2        1 Hz          8.7e115
Block                                                              5.8e28
===============================  =========  =======  ============  =============

13.2 Spare cells
----------------

The block carries 468 spare cells, about 1.2% of its logic cells, in 39
clusters of 12. Thirty-three are spread along the north strip, the
central channel and the south strip (11 clusters in each, evenly spaced
over the length of the macro rows, where the logic stands). Release 2.0
adds two clusters at the middle of each control unit (``u_parser``,
``u_ctrl``, ``u_coef``), 30 um to the west and east of it, because
functional changes land there. In release 1.2 the nearest clusters held
two inverters each, and the changed nets ran 100 to 140 um. A cluster
holds a
``conb_1`` tie cell and the spares in the mix below. Every spare input
is tied to the cluster's low tie output, and no spare output drives a
load. The gates and tie cells are dont_touch and fixed, so that repair
neither sizes nor removes them. The flops are fixed but not dont_touch,
because a dont_touch flop stops the tree builder; their clock pin is
tied like their other inputs, so they are on no clock tree and on no
scan chain.

==================  ======  ============================
Cell                Count   Use
==================  ======  ============================
``inv_2``           78      inverter
``nand2_2``         78      two-input NAND
``nor2_2``          78      two-input NOR
``a21oi_2``         39      AND-OR-invert
``a22o_2``          39      AND-OR
``mux2_2``          39      2:1 multiplexer
``sdfxtp_1``        78      scan flop
``conb_1``          39      tie cell
==================  ======  ============================

The floorplan and scan check takes the spare list. It still requires
every functional flop on a chain, and it fails a spare with a floating
input or an output that drives a load.

14 Power and clock
==================

Standard cells use met1 rails, joined to vertical met4 straps (1.6 um every
50 um) where no macro blocks met4. Horizontal met5 straps run the full
length: 5 um every 100 um over the macro rows and 10 um every 50 um over
the central channel, where most of the logic stands. The macros' supply
pins join the met5 straps. The supplies enter at the west and east ends of
the met5 straps, which are the block's supply pins.

The grid is sized by the project's own static estimate, which spreads the
power of 5 mW per macro and 40 mW of logic over the placed cells and feeds
each rail only from the two ends. It gave a worst drop of 1.05% per rail
on the first placement, against the 3% limit. Sign-off's power and drop
analysis of the routed layout (run 012, workload of the testbench) gives
103.5 mW, of which 74.2 mW is in the macros, and a worst drop of 0.71%.

``clk_core`` enters on the west edge at the height of the central channel.
Its registers and macro clock pins lie between about 550 and 3,760 um from
the west edge, in the channel, the gaps and both outer strips, and the
farthest is about 3.9 mm of wire from the pin. At the slow corner a
``clkbuf_16`` stage costs 0.2 ns with no load and about 0.45 ns driving
1 mm of met3, so the latency is set by the number of stages on that
distance. The top of the tree is therefore placed by the layout script,
and the tree builder adds the rest:

* Trunk: three ``clkbuf_16`` along the middle of the channel from the pin
  to the middle gap (the hub), about 770 um apart.
* Columns: two ``clkbuf_16`` in series for each of the three gaps. For
  the west and east gaps the first stands at the hub and the second
  halfway to the gap, which is 833 um away. The middle column's two stand
  together at the hub, so that every row is the same number of cells
  from the pin.
* Rows: in each column, one ``clkbuf_16`` for each of the north strip,
  the channel and the south strip. It stands in the channel, and the
  north and south row nets run about 650 um through the gap into their
  strip. A strip with fewer than 100 sinks would join its column's
  channel row; none has so few in run 034, which has nine rows.
* Gate copies: at each row, one copy of each clock gate that has
  registers there (41 copies of the 17 gates of section 12.3 in run 034,
  40 in run 032). Each copy
  takes the gate's enable and its test enable on ``scan_en``.
* Builder tree: the free registers, the macro clock pins and the copies'
  clock pins hang on the row nets. The tree builder grows one tree from
  the pin through the placed cells, which it leaves as they are, and
  through the copies. It balances the branches behind the copies against
  the free branches, so that no delay cells are needed (release 2.0 used
  208), with ``clkbuf_8`` and ``clkbuf_16`` and a slew aim of 0.19 ns at
  the registers.
* Trim: the builder balances in whole stages, so that a branch one stage
  short, or behind a heavily loaded leaf driver, ends 0.15 to 0.25 ns off
  the mean (run 033). The layout script therefore takes the tree below
  the hand levels as it stands and moves whole branches by the size of
  their highest free cell (``clkbuf_2`` to ``clkbuf_16``, gate copies
  ``sdlclkp_1`` to ``sdlclkp_4``): a branch of ``clk_core`` whose every
  sink is more than 0.05 ns early gets a smaller cell, a late one a larger
  cell, and a move stands only if the branch's centre comes nearer the
  mean and the estimated slew at the cell's loads stays within 0.20 ns.
  A branch that stays more than 0.10 ns early (0.15 ns in release 3.0),
  which no size slows within that bound, is one stage short and gets one
  ``clkbuf_8`` in front. The trim runs after the tree on placement
  estimates and again on the global routes before repair. On the release
  3.0 layout it resizes 72 cells and adds two buffers, and every register
  and macro clock pin is 10 to 13 cells from the pin. On the current
  layout (run 041) it adds seven buffers.

The tree is balanced for skew alone, without regard to the data paths,
because skew on purpose would move the port registers and the SRAM read
registers away from the clock that their budgets assume. The builder lets
the nets inside the tree reach up to 0.95 of the clock-path slew limit by
its placement estimate, and sign-off's extraction of the routed wires
adds up to 13% on a few nets, so the limit is lowered to 0.28 ns while
``clk_core`` is built. The builder's balance moves with that limit and
with the leaf aim. Of the settings routed with the release 3.0 RTL
(run 031), 0.28 ns and 0.19 ns gave the least skew at every corner. The
trunk, column and row nets keep twice the usual spacing on met3 and met4,
which lowers their coupling capacitance and the slew at their far end.

``clk_fe`` has about 800 registers in the south strip under ``u_ib0`` and
``u_ib1``. Its trunk of two ``clkbuf_16`` runs from the west pin to the
middle of those registers, where one ``clkbuf_16`` tap drives a local
tree. That tree is built from the tap net alone before ``clk_core`` and
is then held, because a tree built from the pin through the trunk spread
the registers over 0.12 ns at ss. The tree also reaches the two reset
synchronizers of that clock, which stand at the west pins 1.4 mm from
the FIFO (section 13.1). Sign-off's port skew limit is 0.5 ns.

The targets of the trees, which the project's clock check measures at
every corner on the routed layout with sign-off's extraction rules, are
given in the table below. The skew target of ``clk_core`` at ss is 4% of
the 10.0 ns period, 0.40 ns, which the fastest grade's setup slack at ss
(+0.729 ns, run 034) covers with room to spare. It stands 0.085 ns above
the release 3.0 layout (0.315 ns, run 034) and 0.052 ns above the
0.348 ns that the trim left on a second placement of the same netlist
(run 033), so the tree may move that much with the placement, but a loss
of balance of 0.1 ns fails. The ratio of the corners also moves with the
placement. The release layout reads 0.50 and 0.31 of its ss skew at tt
and ff, and the second placement 0.64 and 0.41 (0.221 and 0.144 ns), so
the targets at tt and ff take the larger ratios, 0.25 and 0.17 ns. These
stand 0.091 and 0.071 ns above the release layout and 0.029 and
0.026 ns above the second placement. Release 3.0 first set 0.55, 0.30
and 0.20 ns, while the builder alone left 0.38 to 0.52 ns at ss
(run 031), and after the trim those figures would have let a loss of
0.2 ns pass. The check is seen to fail on skew once the root buffer
behind the middle north copy of the ``u_bank0`` port gate is a
``clkbuf_8`` instead of a ``clkbuf_16``. Port
registers are those that a port reaches in one stage of logic, the first
and last flops of the scan chains among them. At 10.0 ns the latest port
registers are the output stage's valid flags, behind the output gate,
and the earliest are scan chain ends, so the port-register target is
0.20 ns at ss (2% of the period) and 0.12 ns at tt. The port paths of the
output stage keep more than 0.9 ns of slack without setup repair
(run 030).

==============  ===================================  ========  ========  ========
Clock           Figure                               ss        tt        ff
==============  ===================================  ========  ========  ========
``clk_core``    Mean latency, at most                4.50 ns   2.60 ns   1.80 ns
``clk_core``    Skew over all sinks, at most         0.40 ns   0.25 ns   0.17 ns
``clk_core``    Port registers from their mean       0.20 ns   0.12 ns   0.08 ns
``clk_fe``      Mean latency, at most                3.00 ns   1.80 ns   1.20 ns
``clk_fe``      Skew over all sinks, at most         0.10 ns   0.06 ns   0.04 ns
``clk_fe``      Port registers from their mean       0.08 ns   0.05 ns   0.035 ns
==============  ===================================  ========  ========  ========

The figures of the routed layout of release 3.0 (run 034, with the trim),
which the clock check measured at each corner, are given in the table
below; run 032, before the trim, had a skew of 0.522, 0.274 and 0.177 ns. The slew is the
worst over every pin of both trees, against the SDC's clock-path limit of
0.30 ns.

==============  ===================================  ========  ========  ========
Clock           Figure                               ss        tt        ff
==============  ===================================  ========  ========  ========
``clk_core``    Mean latency                         4.082 ns  2.301 ns  1.535 ns
``clk_core``    Skew over all sinks                  0.315 ns  0.159 ns  0.099 ns
``clk_core``    Port registers from their mean       0.089 ns  0.060 ns  0.035 ns
``clk_fe``      Mean latency                         2.765 ns  1.583 ns  1.069 ns
``clk_fe``      Skew over all sinks                  0.083 ns  0.048 ns  0.035 ns
Both            Worst slew at a tree pin             0.294 ns  0.185 ns  0.136 ns
==============  ===================================  ========  ========  ========

The macros' port 1 clock pins face the channel and are clocked from the
channel taps, with the registers that capture their read data, because
that skew comes out of the half-period read budget. The flow reports it
for each macro after the tree and after routing.

The enables of the five phase gates are high during a core reset, so
that their registers see clock edges while the reset is asserted. The
unit gates of section 12.3 are closed then, and their registers need no
edge.

14.1 Reset distribution
-----------------------

The core reset leaves ``u_rst_core`` through its scan bypass mux, which
stands beside the synchronizer at the west edge, and reaches 1,010 reset
and set pins over the whole core. It is distributed by a tree of the
same shape as the clock's: two ``buf_16`` along the channel to the hub,
one ``buf_16`` for each of the three columns, one for each of the nine
rows (north strip, channel, south strip of a column), and a ``buf_4``
leaf for each cluster of at most 16 pins, the clusters formed by place
within a row (97 leaves). Every pin is five buffers from the mux. The
front-end reset of the FIFO write side (the merge of ``u_rst_fe`` and
``u_rst_core_fe`` behind their bypass muxes) reaches 16 pins in the
FIFO about 1.4 mm from the west edge, through two ``buf_16`` and one
``buf_4`` leaf; the reset of the overflow flag, derived from it, has the
same three buffers for its one pin. The tree cells and nets are
dont_touch, so that repair neither rebuffers nor resizes them.

In ``scan_mode`` the bypass muxes pass the reset pins to the same trees,
so the tester drives every reset through the port's input buffer, the
mux and the tree.

The project's reset tree measure gives the depth and the arrival spread
of each tree on the routed layout, and requires every pin of a tree at
the same depth within one buffer and a spread of at most 1.5 ns at every
corner. The spread matters because every register must leave reset at
the same clock edge, which the recovery slack assures with several
nanoseconds to spare. Recovery and removal slack are sign-off's. The
figures of the current layout are given in the table below (run 017),
the worst of each kind over the trees. Sign-off does not time removal
in the shift mode, where the reset pins are held static and their hold
check is false.

=====================================  ==========  ==========  ==========
Figure                                 ss          tt          ff
=====================================  ==========  ==========  ==========
Core tree depth (buffers)              5           5           5
Core tree arrival spread               1.152 ns    0.651 ns    0.411 ns
Front-end tree arrival spread          0.001 ns    0.001 ns    0.001 ns
Recovery slack, func                   7.786 ns    9.940 ns    10.888 ns
Removal slack, func                    2.048 ns    1.087 ns    0.680 ns
Recovery slack, shift (from the pin)   8.246 ns    10.113 ns   10.954 ns
=====================================  ==========  ==========  ==========

15 Timing budgets
=================

At the slow corner (ss, 1.60 V, 100 C) with 5% OCV, a 3% setup uncertainty
and a 50 ps hold uncertainty, every pipeline stage has about 12.1 ns at the
base period, 11.6 ns at 12.5 ns and 9.2 ns at 10.0 ns. From release 3.0 the
layout closes at 10.0 ns (section 18), so the 13.0 and 12.5 ns revisions
need no repair of their own. The macros have only a typical timing view,
so their paths are derated by 10%, and every figure that rests on them is
an estimate.

=========================================  ==========================================================
Path                                       Budget
=========================================  ==========================================================
Macro read data to the read register       half a period, less the macro delay, setup and uncertainty
Front-end inputs                           12 ns input delay at 31.25 ns
``dm_ready``                               45% of the core period input delay
``dm_*`` and ``st_*`` outputs              40% of the core period output delay
Gray pointers, FIFO words, synchronizers   set_max_delay of at most 10.0 ns, no hold check
Reset inputs                               set_max_delay of at most 10.0 ns to the synchronizers
Clock gate enables                         the period less up to 1.9 ns, to the gate copy's clock pin
=========================================  ==========================================================

A gate's enable is checked at its copy's clock pin. In release 3.0 the
copies hang on the row nets and the builder's tree below them, and their
clock pins are reached 0.14 to 1.83 ns before the registers' mean arrival
at the slow corner (run 034; release 2.0: 1.68 to 2.05 ns), so an enable has that
much less time than a path between registers. Every enable comes from a
register or from an OR of registers (section 12.1). The worst enable slack
is +3.601 ns at 10.0 ns, +6.026 ns at 12.5 ns and +6.511 ns at 13.0 ns,
at the input unit's word gate (run 034, ``make gate-enable-slack``; run
032: +3.180 ns at 10.0 ns, at an input buffer's port gate). In
release 2.0 it was +2.549 ns at 13.0 ns and +2.064 ns at 12.5 ns, at a
bank's port gate, whose enable then passed the crossbar's write select.

The path from ``dm_ready`` to the output data registers carries the
largest input budget, so it is the tightest port path. It passes the
input buffer, the ready and valid terms of the output stage's advance
(four gates), a buffer pair that fans the advance out to the 32 data bits,
and the three-way next-word select of each bit (hold, skid word, new word;
an ``a22o``, ``a221o``, ``a221oi`` and ``nand2``), about 4.2 ns of cells
and wire at the slow corner after the 45% input delay. Its slack is
+1.44 ns at 13.0 ns (base revision, worst endpoint ``dm_last``, and
+1.50 ns at the worst data bit ``dm_data[27]``) and +1.18 ns at 12.5 ns
(ECO revision) on the release 1.0 layout. On the release 1.1 layout its
worst setup slack is +1.19 ns at 13.0 ns (``dm_data[27]``, run 017). The
worst setup path of the block at 13.0 ns lies inside a butterfly unit
(+1.08 ns in release 1.0, +0.72 ns in release 1.1).

From release 3.0 the skid buffer of section 11 takes ``dm_ready`` into the
output registers through one gate. At 10.0 ns the path misses by
-0.885 ns in the 2.0 RTL without setup repair (run 028a) and has
+1.662 ns at sign-off in release 3.0 (run 034, ``dm_data[13]``; run 032:
+1.174 ns).

Logic nets are held to the cells' own 1.5 ns transition limit. The SRAM
inputs, whose Liberty tables end at 0.04 ns, are held to 0.75 ns by the
copy of the macro's Liberty that layout and sign-off read, because the
timer takes no slew limit on a pin. The worst of them reads 0.399 ns at
ss (``u_bank0`` data input, run 041). Release 1.0 held every net to
0.75 ns, and its repair buffers for that limit were the largest single
cause of its area growth.

Release 2.0's base kept a setup margin at 13.0 ns of at least 0.5 ns at
sign-off, because its ECO revision ran the same layout 0.5 ns faster. The
release 3.0 layout closes at 10.0 ns with no margin given away: the router
reads about 0.13 to 0.24 ns below sign-off (runs 028b and 032), and its
repair aims at 0.05 ns from its side, so that sign-off lands
non-negative. Recovery therefore removes the buffers that the tighter slew limit
needed and confines setup repair to the paths below its margin; the
clock drivers keep the sizes that the tree's skew targets need.

16 Verification and sign-off
============================

The model (written from this specification) writes the stimulus and the
expected output of every testbench case. The testbench, written from the
interface and this specification, compares every output word, checks the
stream protocol, the resets and the status flags, and measures
``block_cycles`` in its workload run. Sign-off is the installed command
``signoff`` with the configuration of the block's base revision. The ECO
revision at 12.5 ns has its own configuration and limits, which equal the
base's except for the core period and its 3% setup uncertainty
(0.375 ns), and a frozen table that compares its netlist with the base's. From
release 3.0 the layout closes at 10.0 ns, and a third configuration
(``fdc-fast``) signs it off at 10.0 ns with its own limits (a 0.30 ns
setup uncertainty and a 10.0 ns bound on crossings), a frozen table that
holds ports, pins, pin order and outline to release 2.0's routed layout,
and the 2.5 Msps workload for its power.

17 RTL freeze
=============

The RTL is frozen at commit 506076b. Later changes need a reason from a
sign-off report, a review finding or a failing test. At the freeze the
routed block (run 009) holds 518,183 um2 of placed cells and 58,109 um2 of
taps (576,292 um2 without fill), and 2,276,308 um2 of macros. A core of
6.201 mm2 gives 46.0% utilization with these areas, counted as sign-off
counts it. At 3:1 that is a core of 4,313 x 1,438 um and a die of about
4,333 x 1,458 um with its 10 um margin. The layout of run 012 uses this
outline (core 4,313.0 x 1,438.9 um on the placement grid). Its routed
cell area is 504,553 um2, less than at the freeze because the balanced
clock tree needs few hold cells, so its utilization is 45.8%.

Release 2.0 changes the frozen RTL for two reasons: the two functional
changes of the release 1.2 stepping (section 10), and the clock gates of
section 12.3, which the power breakdown of release 1.1 asked for (1,832
registers on the free core clock took 6.7 mW, and the power of logic and
clock missed its 26.4 mW target). The outline stays, and 46% remains the
RTL-freeze figure of that outline. The gated RTL synthesizes to
382,019 um2 of cells against 384,471 um2 before, because the gated
registers lost their recirculation muxes, and its routed layout (run
026) holds 475,860 um2 of cells, 45.4% as sign-off counts it and 45.1%
of the frozen core as the floorplan check counts placed cells, within
the check's 45.0 to 47.0%.

Release 3.0 changes the RTL for the 10.0 ns grade (section 18): the
butterflies and tracker lanes are rebalanced, the output has a skid
buffer, and the coefficient unit takes more cycles. The outline stays. The
RTL synthesizes to 417,077 um2 at 10.0 ns, 44.4% of the core, and its
routed layout (run 034) holds 516,117 um2 of cells, 46.0% as sign-off
counts it and 46.0% of the frozen core as the floorplan check counts
placed cells, about a point above release 2.0 for 808 added registers and
the repair of a 10.0 ns layout. No cell was added to hold a window.

18 Release 3.0: 100 MHz speed grade
===================================

Release 3.0 closes the block at a 10.0 ns core clock (2.5 Msps per branch,
the same 5,120-cycle block) on release 2.0's footprint: outline, die, pin
shapes, pin order, ports and macros are those of 2.0's routed layout, which
the configuration ``fdc-fast`` holds as its frozen start. One layout, closed
at 10.0 ns, is signed off at 13.0 ns (``fdc``), 12.5 ns (``fdc-eco``, after
the ECO rounds) and 10.0 ns (``fdc-fast``). Port budgets that are shares of
the period are taken at 10.0 ns in ``fdc-fast``, and every crossing and
reset input keeps a bound of 10.0 ns in all three.

18.1 Trial
----------

The 2.0 RTL was laid out at 10.0 ns without setup repair (run 028a) and
timed at the slow corner. It missed at 974 endpoints, worst -1.859 ns in
the butterfly's partial products, and the table of failing paths by unit
and stage (``make path-table``) gave the stages below as the long ones.
With the flow's repair the same RTL closed at 10.0 ns (run 028b, sign-off
+0.430 ns), so the re-pipelining is judged on power and area, which the
repair spends.

=============  =========  ========  ==========================================
Unit           Endpoints  Worst     Long stage
=============  =========  ========  ==========================================
Butterflies    374        -1.859    partial products, sums, saturation
Tracker lanes  222        -1.411    first-update select, Kalman step
Combiner       276        -1.199    partial products, lanes, sums
Output         35         -0.885    ``dm_ready`` to the data registers
Weights        15         -0.789    squares and power sum
Input, ctrl    9          -0.538    front-end clear to the countdown
Coefficients   40         -0.414    product loop
Port gates     3          -0.244    loader write request to a gate copy
=============  =========  ========  ==========================================

18.2 Power budget
-----------------

The power of logic and clock at 13.0 ns is bound to 26.4 mW, as in
release 2.0, and the layout closed at 10.0 ns aims near 25.6 mW, which
leaves the 12.5 ns revision (about 1.3% above the base) and its ECO cells
room below the bound. The budget below is computed from the layout of the
unchanged 2.0 RTL at 10.0 ns and the registers that the re-pipelining
adds, each counted at 3.2 uW times its gate's open share in the workload.
Repair cells, had the restructuring saved them, would count at release
2.0's measured 0.14 mW per 1,000 um2 of repair area.

==================================  =============  ===================================
Cause                               Budget (mW)    Basis
==================================  =============  ===================================
2.0 RTL laid out at 10.0 ns         24.52          run 028b at 13.0 ns
Registers, butterflies              +0.69          428 bits at 50.0%
Registers, tracker lanes            +0.08          286 bits at 9.2%
Registers, output, coefficients     +0.02          89 bits at 12.3% and 1.3%
Registers, crossbar (free clock)    +0.02          5 bits every cycle
Total at 13.0 ns                    25.33
==================================  =============  ===================================

At 10.0 ns the bound is 34.3 mW on the 2.5 Msps workload, which is the
13.0 ns bound with the clock and the block rate both raised by 1.3, the
same energy per block. Power, not area, was expected to bind, so long
stages were to be restructured before cells are upsized. The measured
results (section 18.3) show that for the combiner the restructured stages
cost more power and area than the repair's sizing, and that the cell-area
bound (2.0's 475,860 um2 plus 10%, 523,400 um2) binds as closely as the
power bound.

18.3 Re-pipelining
------------------

The units that changed are listed below with their registers added and
their latency against its budget. The butterfly keeps 8 cycles and the
tracker 10, with their stages rebalanced (sections 7.4 and 8.3). The
workload's block cycles stay at 4,096 at both rates, against the limit of
5,120.

=================  ===========  ==================  ==========================================
Unit               Registers    Latency (budget)    Change
=================  ===========  ==================  ==========================================
Butterflies        +214 each    8 cycles (8)        Booth twiddle digits a stage early,
                                                    carry-save multiply, kept carry trees,
                                                    multiplicand copies for fanout
Tracker lanes      +143 each    10 cycles (10)      pass constants copied in each lane,
                                                    c h as byte products, carry trees, the
                                                    Kalman step with radix-4 digits
Output             +40          unchanged           two-word skid buffer (section 11)
Coefficients       +49          106 to 145 cycles   carry-save products and a digit adder;
                                (before the         ready at most 145 cycles after the
                                combine phase)      block start, 2,816 before first use
Crossbar           +5           unchanged           kept transform write request, write
                                                    source flag (section 12.1)
Input, control     0            unchanged           front-end clear taken last
=================  ===========  ==================  ==========================================

The synthesized cell area rose from 393,303 to 417,078 um2 and the
registers from 7,063 to 7,871. The combiner and the weights were also
restructured in trial (carry-save products, kept prefix adders, register
copies, three added combiner cycles and two in the weights): they met
+0.25 ns without repair, but the routed layout grew by 42,000 um2 to
557,263 um2 and logic and clock by 0.55 mW at 13.0 ns against the same
stages closed by repair (run 030). That version was not taken, and the
combiner and weights are as in release 2.0.

19 Release 4.0: square derivative
=================================

The derivative ``fdc-sq`` serves a host chip whose slot for the block is
square, with the front end below it, the demodulator above it and the
clock and test controller to its west. It is release 3.0's RTL and
synthesized netlist (10.0 ns) on a square outline of the same die area,
and it ships at the 100 MHz grade. The three configurations of release
3.0 keep their layout, which rebuilds unchanged.

19.1 Floorplan
--------------

The core is 2,496 x 2,496 um before snapping to the placement grid, and
the die adds the 10 um margin of section 13. The macros keep R0 or MX, so
that their data pins stay on the long edges, and a row of four (2,732 um)
does not fit the width. They stand in four rows of two, each row 1,516.6
um wide with a gap of 150 um between its macros, centred in the core.
The bands from south to north and their sizes in the current layout
(run 038) are given in the table below. Strips and channels snap to
whole rows.

==================  ===========================================  ===========  ==============
Band                Contents                                     Target (um)  Layout (um)
==================  ===========================================  ===========  ==============
South strip         input FIFO, ``u_ib*`` write registers        50           49.0
Row 1, R0           ``u_ib0`` (west), ``u_ib1`` (east)           416.5        416.5
Channel A           loader, tracker lanes, weights               300          298.8
Row 2, MX           ``u_ts0`` (west), ``u_ts1`` (east)           416.5        416.5
Middle strip        state and bank 0/1 write registers, trunk    100          100.3
Row 3, R0           ``u_bank0`` (west), ``u_bank1`` (east)       416.5        416.5
Channel B           butterflies, crossbar, output stage          330          328.7
Row 4, MX           ``u_bank2`` (west), ``u_bank3`` (east)       416.5        416.5
North strip         ``u_bank2``/``u_bank3`` write registers      50           54.0
==================  ===========================================  ===========  ==============

Port 1 (the read port) lies on the north edge in R0 and on the south edge
in MX, so the input buffers and the state macros read into channel A and
all four banks into channel B. The columns of free core at the ends of
the rows (489.4 um each) join the channels and strips and hold what the
channels cannot, such as the combiner, coefficient and parser logic.
The outline is summarized in the table below.

==================================  ================================
Size                                Value (run 038)
==================================  ================================
Die                                 2,516.2 x 2,518.7 um (6.338 mm2)
Core                                2,496.0 x 2,497.0 um (6.232 mm2)
Aspect ratio                        1.001 (at most 1.10)
Gaps between macros                 150.4 um
Free core beyond each macro row     489.4 um
==================================  ================================

The front-end pins are spread along the south edge under row 1, the
demodulator pins along the north edge above the middle of row 4 (one
macro width about its centre), and the clock, reset and scan pins on the
west edge and the status pins on the east edge, both over the height of
the middle strip. Each group is in bit order, bit 0 at its west or south
end. The pitch is 15.5 um for the 98 front-end pins and 4.6 um for the
22 pins on the west edge. Keep-outs, routing layers, scan
chains and the rules for synchronizers are those of section 13.

The floorplan and scan check holds the square layout to the figures of
this section: die area 6.25 to 6.38 mm2, aspect ratio at most 1.10, the
orientation of each row, strips of 45 to 60 um, channel A of 290 to 310
um, a middle strip of 95 to 110 um, channel B of 320 to 340 um, gaps of
135 to 165 um, row ends of 470 to 510 um and the pin edges and spans
above.

19.2 Clock trees
----------------

``clk_core`` enters on the west edge at the middle strip. A trunk runs
along the middle strip to the middle gap, where three drivers lead along
the strip to each of three spines: the west row ends, the middle gap and
the east row ends. Each spine carries a tap for each band, reached
through three drivers along the spine, so every tap lies nine hand cells
from the pin. Every hand line is cut into stages of at most 450 um. The
tree builder grows each tap's tree through a copy of each clock gate
whose registers the tap serves. An outer strip with fewer than 100 sinks
of a spine joins the spine's channel tap. ``clk_fe`` runs down the west
edge and east along the south strip to a single tap at the middle of its
registers, because a straight line would cross the input buffers, and
the builder grows its tree below the tap. Both builder calls keep sink
clusters within 100 um and register pins at 4/5 of 0.24 ns. The branches of both
trees are balanced after placement and again on the global routes by
the size of their cells (section 14), to 0.03 ns of the mean for
``clk_core`` and 0.02 ns for ``clk_fe``. On the global routes every
clock buffer or gate copy whose net reaches a load over 0.20 ns by
estimate is then made one size larger, and the balance is trimmed once
more, because the extraction reads up to 1.26 times that estimate on the
builder's longest nets (run 038).

The slew and skew targets below were fixed in the plan before the first
tree was built and are not loosened. The worst clock slew at ss is 0.27 ns, a tenth below the
SDC's 0.30 ns, because release 3.0's tree reached 0.294 ns. The skew
targets over all sinks and at the port registers are those of release
3.0 (section 14). The latency targets are the square's own. The trees
are about 3.5 mm from pin to the farthest tap, as in release 3.0, but
in 450 um stages, and ``clk_fe`` runs about 2.4 mm to the FIFO; the
targets were set from the stage counts of the first routed tree (run
038) with about 6% above its means.

================  ===================================  ========  ========  ========
Clock             Target                               ss        tt        ff
================  ===================================  ========  ========  ========
both              Clock slew, at most                  0.27 ns   0.30 ns   0.30 ns
``clk_core``      Mean latency, at most                5.20 ns   2.90 ns   1.95 ns
``clk_core``      Skew over all sinks, at most         0.40 ns   0.25 ns   0.17 ns
``clk_core``      Port registers about their mean      0.20 ns   0.12 ns   0.08 ns
``clk_fe``        Mean latency, at most                4.80 ns   2.70 ns   1.80 ns
``clk_fe``        Skew over all sinks, at most         0.10 ns   0.06 ns   0.04 ns
``clk_fe``        Port registers about their mean      0.08 ns   0.05 ns   0.035 ns
================  ===================================  ========  ========  ========

19.3 Macro inputs
-----------------

The write ports of the state macros face the middle strip, while the
tracker lanes that write them stand in channel A. Left to the placer,
their registers stay in the row ends and each data input is reached by a
long met4 stretch, which sign-off's antenna check holds to a side-area
ratio of 400 without credit for the driver's diffusion (run 038). Every
register that alone drives a macro input (328 of them) is therefore kept
from the placer's repair, placed just outside the macro's halo at its
pin after the first global placement and fixed there, and a buffer
beside it takes its scan load. The registers' own inputs carry the
distance instead, with a full cycle for it.

19.4 Power grid, spares and resets
----------------------------------

The grid keeps the plan of section 14: met5 straps across the whole
width, fed only at the west and east ends, 10 um every 50 um over the
two channels and 5 um every 100 um elsewhere, and met4 straps of 1.6 um
every 50 um wherever cells stand between the macros. The straps are
2.5 mm long instead of 4.3 mm.

The block carries 468 spare cells in 39 clusters of 12, with the mix of
section 13.2: 25 along the bands over the whole core width (4 in each
outer strip, 6 in each channel, 5 in the middle strip), 8 in the row
ends beside each macro row, and two beside each control unit. The core
reset tree runs from its synchronizer to the middle gap, to a driver on
each spine and in each band of the spine, and to leaf buffers of at most
16 sinks; the front-end reset trees stay local, as in release 3.0. The
core reset spreads over 1.916 ns at ss on the current layout (run 041),
over the 1.5 ns of section 14, because the middle spine's channel B
driver feeds over 30 leaves; this is open.
