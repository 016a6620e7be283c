.. ===========================================================================
.. interface.rst : FDC ports, streams, status and resets
.. ===========================================================================

=====================
FDC interface
=====================

The FDC block has a 97-bit input stream from the digital front end on
``clk_fe``, a 32-bit output stream to the demodulator on ``clk_core``, four
sticky status flags, and the clock, reset and scan ports. Numbers, formats
and the processing itself are defined in the FDC specification.

1 Ports
=======

The ports are listed below. Input delays and output delays count from the
mean clock arrival at the registers.

====================  =====  =====  ========  ======  ============================================
Port                  Dir    Width  Clock     Edge    Timing and use
====================  =====  =====  ========  ======  ============================================
``clk_core``          in     1      .         west    13.0 ns (12.5 ns after the ECO)
``clk_fe``            in     1      .         west    31.25 ns, asynchronous to ``clk_core``
``rst_core_n``        in     1      async     west    core reset, active low, at least 125 ns
``rst_fe_n``          in     1      async     west    front-end reset, active low, at least 125 ns
``fe_valid``          in     1      clk_fe    south   input delay 12 ns
``fe_data``           in     97     clk_fe    south   input delay 12 ns
``dm_valid``          out    1      clk_core  north   output delay 40% of the period
``dm_ready``          in     1      clk_core  north   input delay 45% of the period
``dm_data``           out    32     clk_core  north   output delay 40% of the period
``dm_last``           out    1      clk_core  north   output delay 40% of the period
``st_cfg_error``      out    1      clk_core  east    sticky, output delay 40%
``st_overrun``        out    1      clk_core  east    sticky, output delay 40%
``st_fifo_overflow``  out    1      clk_core  east    sticky, output delay 40%
``st_block_drop``     out    1      clk_core  east    sticky, output delay 40%
``scan_en``           in     1      .         west    0 in functional mode
``scan_mode``         in     1      .         west    0 in functional mode
``scan_in``           in     8      shift     west    chain inputs (7 is the ``clk_fe`` chain)
``scan_out``          out    8      shift     west    chain outputs, low until stitched
====================  =====  =====  ========  ======  ============================================

2 Front-end stream
==================

A word is transferred on every rising edge of ``clk_fe`` at which
``fe_valid`` is high. The stream has no backpressure. ``fe_data[96]`` is the
tag. With the tag at 0 the word is a sample word: bits 95:0 hold one sample
of each branch, branch b in bits 24b + 23 to 24b, with the 12-bit I in the
upper 12 bits and the 12-bit Q in the lower 12 bits. With the tag at 1 the
word is one word of a configuration packet (FDC specification, section 10).

The front end sends at most one sample word every 40 (64 with one butterfly
unit) ``clk_core`` cycles on average. Words of any kind may arrive on
consecutive ``clk_fe`` edges. Words are read from the FIFO as soon as they
arrive, so at these rates the FIFO never fills. If a word arrives while the FIFO holds eight words, it is
discarded and ``st_fifo_overflow`` is set. While the core reset (as seen in
``clk_fe``) or the front-end reset is asserted, words are discarded without
setting the flag.

Sample words are grouped into blocks of 128. The first sample word after a
synchronization packet starts a new block. A block's 128th sample word
starts its processing. A packet's words may come between any two sample
words, including inside a block, and never disturb the block.

3 Demodulator stream
====================

A word is transferred on every rising edge of ``clk_core`` at which
``dm_valid`` and ``dm_ready`` are both high. While ``dm_valid`` is high and
``dm_ready`` is low, ``dm_valid``, ``dm_data`` and ``dm_last`` hold their
values. ``dm_valid`` never depends combinationally on ``dm_ready``.
``dm_data`` holds the 16-bit I in bits 31:16 and the 16-bit Q in bits 15:0.
``dm_last`` is high with the 128th word of every block.

Each processed block gives exactly 128 words, in block order. A block that
was dropped (``st_block_drop``) or cut off by a synchronization packet gives
none. The demodulator must take a block's last word before the load of the
block after next begins, about 6,270 core cycles (1.2 block periods) after
the block's first word is valid at the stated rate. Beyond that, the
block's words that had not been read from the banks are sent as zero
words, the block still ends with ``dm_last`` after 128 words, and
``st_overrun`` is set. A block that finishes while 255 blocks wait takes
the place of one of the zero-filled blocks, which is not sent.

With ``dm_ready`` held high, the last word of a block (``dm_last``) is sent
at most 5,120 (8,192 with one butterfly unit) ``clk_core`` cycles after
the block's 128th sample word was transferred on ``fe_data``; the design
reaches it in about 4,000.

4 Status flags
==============

The status flags are listed below. Each is set by its event and stays set
until a core reset. A front-end reset does not clear them.

======================  =============================================================
Flag                    Set when
======================  =============================================================
``st_cfg_error``        a configuration packet is malformed or interrupted
``st_overrun``          a block's words are replaced by zeros at the output
``st_fifo_overflow``    a front-end word is discarded because the FIFO is full
``st_block_drop``       a block is complete while the previous one is still processed
======================  =============================================================

``st_fifo_overflow`` is set in ``clk_fe`` one cycle after the discard,
unless a reset of the FIFO write side comes first, and reaches ``clk_core``
through a two-stage synchronizer, so it rises up to one ``clk_fe`` cycle and
three ``clk_core`` cycles after the event.

5 Resets
========

Each reset is asserted asynchronously and must be held for at least 125 ns.
It is released synchronously to its own clock. The effects of each reset
alone are listed below.

==============  ============================================================  ====================================================
Reset           Clears                                                        Keeps running
==============  ============================================================  ====================================================
``rst_core_n``  all ``clk_core`` state: schedule, output, status, active and  nothing in ``clk_core``; ``clk_fe`` keeps its clock,
                pending configuration, pilot synchronization; FIFO write      but the FIFO write side is held empty and words
                side held empty                                               are discarded until two ``clk_fe`` edges after
                                                                              the release
``rst_fe_n``    FIFO write side; in ``clk_core``, through a synchronizer:     a block already complete, its processing and
                FIFO read side, the partial block, the parser's packet state  output; configuration; status; pilot countdown
==============  ============================================================  ====================================================

No port accepts a transfer while the logic behind it is in reset.
``fe_data`` words are discarded while either reset holds the FIFO write
side, and are accepted again from the third ``clk_fe`` edge after the
release of the reset that held it. ``dm_valid`` is low during a core reset and in the first cycle after
it. The first sample word after a reset starts a block whose previous half
is zero. After a core reset, the output is zero until the first pilot block
after a synchronization packet.

6 Orders and collisions
=======================

Where two requests meet on one resource, the outcome is fixed as listed
below.

=================================================  ============================================================
Case                                               Outcome
=================================================  ============================================================
Sample write to an input-buffer slot that the      Cannot happen at any front-end rate: the loader reads old
loader has not read yet                            slot i by load cycle 2i + 1 from the block start, the writer
                                                   needs two cycles for each sample word.
Block complete while the previous block is         The new block is dropped, ``st_block_drop`` is set.
still processed
Two bank requests on one port in one cycle         Never issued by the schedule. The output is granted a read
                                                   only in a cycle with no other read.
Read and write of one bank address at one edge     Never issued. Each pass waits for its last write.
Configuration packet completes inside a block      Takes effect at the next block start.
Two packets complete before one block start        The later one takes effect.
Synchronization packet inside a block              The partial block is dropped, the next sample word starts a
                                                   new block with a zero previous half.
Sample word inside a packet                        The packet is dropped, ``st_cfg_error`` is set, the sample
                                                   is written.
FIFO full                                          The arriving word is discarded, ``st_fifo_overflow`` is set.
Demodulator too slow                               Remaining words of the block are zeros, ``st_overrun`` is set.
Front-end reset during a block                     The partial block is dropped, processing and output go on.
Core reset during a front-end transfer             The FIFO write side is emptied, words are discarded.
=================================================  ============================================================
