.. ===========================================================================
.. interface.rst    Ports, stream protocol, configuration and arithmetic
.. ===========================================================================

==========================
Hazelton-NR interface
==========================

1. Overview
===========

Hazelton-NR denoises a 12-bit Bayer raw stream. It takes stripes of 16 to
512 raw columns, or 16 to 1,040 from release 5.0, on a 16-bit valid/ready
input stream and returns the denoised stripe, in the same raster order and
with the same framing, on a 16-bit valid/ready output stream. Configuration packets share the input stream.
Packets addressed to other blocks pass through to the output unchanged. The
NumPy model in ``model/hnr_model.py`` defines every output bit, and this
document gives the rules that it implements.

2. Ports
========

All ports are synchronous to the rising edge of ``clk``, except ``rst_n``.
The table lists them by interface.

================  =====  ======  ==============================================
Port              Dir    Width   Function
================  =====  ======  ==============================================
``clk``           in     1       Clock, 1.125 GHz in the functional mode
``rst_n``         in     1       Reset, active low, asynchronous to ``clk``
``in_valid``      in     1       Input word valid
``in_ready``      out    1       Input word accepted when both are high
``in_data``       in     16      Pixel in bits 11:0, or a packet word
``in_sof``        in     1       First pixel of a frame
``in_eol``        in     1       Last word of a row or of a packet
``in_pkt``        in     1       Word belongs to a packet
``out_valid``     out    1       Output word valid
``out_ready``     in     1       Output word taken when both are high
``out_data``      out    16      Pixel in bits 11:0, or a packet word
``out_sof``       out    1       First pixel of a frame
``out_eol``       out    1       Last word of a row or of a packet
``out_pkt``       out    1       Word belongs to a packet
``scan_en``       in     1       Scan shift enable, held low in function
``scan_in``       in     16      Scan chain inputs
``scan_out``      out    16      Scan chain outputs
================  =====  ======  ==============================================

``in_ready`` and ``out_valid`` come from registers through one AND gate
with the two synchronized resets, and the output word comes straight from
registers. No path runs from an input to an output. A word is transferred
at every rising edge at which valid and ready are both high. Either side
may change valid or ready in any cycle. A word is held stable while
``out_valid`` is high and ``out_ready`` is low.

3. Stream words
===============

A word is a pixel word when ``in_pkt`` is low and a packet word when it is
high. A pixel word carries the sample in bits 11:0; bits 15:12 are ignored
at the input and are zero at the output.

3.1 Frames
----------

A frame starts with a pixel word that has ``in_sof`` high. Its rows follow
in raster order, each of exactly the configured stripe width *W*, and the
frame ends after the configured height *H* rows. Raw row *r* and column *c*
belong to color plane ``2*(r mod 2) + (c mod 2)``.

A row ends at its word with ``in_eol`` high or at its *W*-th word, whichever
comes first. A row that ends on its *W*-th word without ``in_eol`` is
followed by a discard phase: the next words are dropped up to and including
the next word with ``in_eol``. A packet word or a word with ``in_sof`` ends
the discard phase and is taken as usual.

The output frame has exactly as many rows as the input frame, each of *W*
words. ``out_sof`` is high on the first pixel of the frame and ``out_eol`` on
the last pixel of every row. Output frames and pass-through packets leave in
the order in which their input arrived.

3.2 Packets
-----------

A packet is a run of words with ``in_pkt`` high. Its first word is the header
and it ends at the word with ``in_eol`` high. A word with ``in_pkt`` low that
arrives inside a packet ends the packet before it, and is then taken as a
word between frames.

The header names the target block in bits 15:8 and a field in bits 7:0. The
target of Hazelton-NR is ``0x4E``. A packet with any other target passes to
the output unchanged, with the same ``out_pkt``, ``out_sof`` and ``out_eol``
bits as it had at the input. Its words leave as they arrive, without
waiting for the end of the packet. A packet for Hazelton-NR is consumed
and does not appear at the output.

Packets are taken only between frames. A packet word that arrives inside a
frame ends that frame first (section 5).

3.3 Configuration fields
------------------------

The fields are listed below. Payload word *k* is the word after the header
at position *k*, starting from 0. Payload words beyond the listed count are
ignored. A shorter payload writes only the words it carries and leaves the
rest unchanged, so a packet with a header alone changes nothing.

=======  ===============  =======  ==========================================
Field    Name             Words    Contents
=======  ===============  =======  ==========================================
0x01     ``WIDTH``        1        Stripe width *W* in raw columns
0x02     ``HEIGHT``       1        Frame height *H* in raw rows
0x03     ``STRENGTH``     1        Blend strength *s*, bits 4:0
0x04     ``CORING``       1        Coring threshold *t*, bits 4:0
0x10+p   ``NOISE[p]``     16       Inverse noise variance of plane p, entries
                                   0 to 15, 16 bits each
0x20+l   ``WEIGHT[l]``    64       Weight table of level l (0 fine, 1 coarse),
                                   entries 0 to 63, bits 7:0 of each word
=======  ===============  =======  ==========================================

Other field codes for Hazelton-NR are consumed and ignored. Out-of-range
values are made legal as they are written:

=========================  ========================================  ===========
Register                   Rule                                      Reset
=========================  ========================================  ===========
*W*, releases 1.0 to 4.0   min(value, 512), rounded down to a        512
                           multiple of 4, then at least 16
*W*, release 5.0           min(value, 1,040), rounded down to a      512
                           multiple of 4, then at least 16
*H*                        min(value, 16382), rounded down to even,  1024
                           then at least 2
*s*                        min(bits 4:0, 16)                         0
*t*                        bits 4:0, 0 to 31                         0
``NOISE``                  written as given                          unspecified
``WEIGHT``                 written as given                          unspecified
=========================  ========================================  ===========

Release 5.0 keeps the reset width of 512, so a stream whose ``WIDTH`` values
are all at most 512 gives release 4.0's output bit for bit. A stream that
writes a larger value can differ only in the frames that use that value.

Field 0x04 was added in release 1.1. Release 1.0 consumes it as one of the
other field codes and ignores it, which gives the same output as *t* at 0.
Release 1.1 (and 1.2) takes *t* from bits 3:0, 0 to 15, and release 1.3
from bits 4:0. Both ignore the higher bits. A stream gives the same output
from releases 1.1 and 1.3 unless a ``CORING`` payload sets bit 4 and a frame
that uses it has a coarse correction *D* with (*t* mod 16) < \|D\| <= *t*,
where *t* is the release 1.3 value. At 0x0011, 0x001F and 0xFFF0, for
example, release 1.1 takes *t* = 1, 15 and 0 and release 1.3 takes 17, 31
and 16.

A frame uses the configuration written by the packets that come before its
first word in the input stream. A packet that ends a frame, or follows it,
takes effect from the next frame. Because packets are taken only between
frames, a packet never meets a frame in flight. The tables are not reset. With *s* at 0 the output
equals the input whatever the tables hold.

4. Arithmetic
=============

The block works on each color plane *P* (*h* rows by *w* columns, *w* =
*W*/2) at two levels. Every right shift and the division round half up,
sample values are unsigned 12-bit, and indexes beyond a level's edges are
replaced by the nearest edge index (edge replication). The same rules hold
at both levels.

4.1 Pyramid
-----------

The fine level is G0 = *P*. The coarse level G1 has ceil(*h*/2) rows and
*w*/2 columns::

    G1[m][n] = (sum over i, j in 0..4 of b[i] * b[j] * G0[2m+i-2][2n+j-2] + 128) >> 8
    b = 1, 4, 6, 4, 1

4.2 Non-local means
-------------------

For each sample *x* = G[y][x] of a level, with the search window of
``SEARCH_W`` by ``SEARCH_H`` offsets (5 by 1 in this design):

1. The patch sum *S9* is the sum of the 3x3 samples around (y, x). The
   mean is ``(2*S9 + 9) // 18``, and the noise index is bits 11:8 of the
   mean, which equals ``(S9 + 4) // 2304``. The scale *k* is
   ``NOISE[p][index]`` of the sample's plane.
2. For each offset (dy, dx) other than (0, 0), with dy in
   -(SEARCH_H/2)..SEARCH_H/2 and dx in -(SEARCH_W/2)..SEARCH_W/2::

       SSD  = sum over ky, kx in -1..1 of (G[y+ky][x+kx] - G[y+dy+ky][x+dx+kx])^2
       d    = min((SSD * k + 2^23) >> 24, 63)
       w    = WEIGHT[level][d]
       xo   = G[y+dy][x+dx]

   Offset (0, 0) has weight ``WEIGHT[level][0]`` and candidate *x*.
3. With *SW* the sum of the weights and *SX* the sum of weight times
   candidate over all offsets, the average is
   ``N = (2*SX + SW) // (2*SW)``, or *x* where *SW* is 0. *N* is clamped to
   0..4095.
4. The blend is ``N' = x + ((s * (N - x) + 8) >> 4)``, an arithmetic shift
   of a signed value, clamped to 0..4095.

The widths that follow are exact: *S9* 16 bits, *SSD* 28 bits, the product
``SSD * k`` 44 bits, *SW* 12 bits, *SX* 24 bits.

4.3 Merge
---------

The fine result is N0' of G0. The coarse correction is ``D = N1' - G1``, a
13-bit signed value. Coring then replaces every *D* with ``-t <= D <= t`` by
0, where *t* is the threshold of section 3.3. With *t* at 0 only a zero
correction meets the rule, so the output is that of release 1.0. The
output sample of plane row *r* and plane column *q* is computed from the
cored values::

    r0 = r >> 1,  r1 = min((r + 1) >> 1, rows of G1 - 1)
    q0 = q >> 1,  q1 = min((q + 1) >> 1, w/2 - 1)
    E   = (D[r0][q0] + D[r0][q1] + D[r1][q0] + D[r1][q1] + 2) >> 2
    out = clamp(N0'[r][q] + E, 0, 4095)

The four planes are then put back in Bayer order.

5. Irregular input
==================

Every case below has one defined outcome, and the model implements each of
them.

=============================  =============================================
Case                           Outcome
=============================  =============================================
Pixel word between frames      Dropped, unless it carries ``in_sof``
without ``in_sof``
Row shorter than *W*           Completed to *W* samples: column *c* takes
(``in_eol`` early)             the sample of column *c*-2, or of column
                               *c*-1 where *c* is 1
Row longer than *W*            Words after the *W*-th are dropped up to and
                               including ``in_eol``
Packet word inside a frame     The frame ends: a partly received row is
                               completed as above and becomes the last row,
                               the frame is flushed, and the packet word is
                               then taken as the start of a packet
``in_sof`` inside a frame      The same, and the word then starts a new
                               frame
Frame shorter than *H*         Ended by a packet word or ``in_sof``; the
                               output has the rows received, the last one
                               completed
Frame with an odd row count    Planes 2 and 3 get a copy of their last row
                               as one more row, at both levels, which is not
                               output
Width or height out of range   Made legal as written (section 3.3)
Packet with a header alone     Consumed, or passed through, changes nothing
Packet cut by a pixel word     Ends before that word (section 3.2)
=============================  =============================================

The word that ends a frame early, and any word accepted after it, are held
at the input and processed in order once the flush has finished. No
accepted word is ever lost.

6. Flow control and throughput
==============================

The block accepts at most one word per cycle and may hold ``in_ready`` low at
any time. After the word that ends a frame it accepts words until its
four-word input buffer is full, and then holds ``in_ready`` low until the
flush of the frame's last rows has finished. It also holds ``in_ready`` low
in the busy rows of the row schedule. In steady rows of a 512-column frame
(1,040 columns in release 5.0), with ``in_valid`` and ``out_ready`` always
high, it accepts 1,000 pixels in at most 1,270 cycles. ``out_ready`` low
stops the output without loss, and in time stops the input. Output latency
is not specified: only the order and the values of the output words are.
With ``out_ready`` high, ``in_ready`` stays low, and the output silent, for
at most one flush, about 9,000 cycles at 512 columns and 18,000 cycles at
1,040 columns.

7. Reset
========

``rst_n`` is sampled by a two-stage synchronizer on both edges, so its
assertion and its release both act synchronously. The synchronized reset
holds ``in_ready`` and ``out_valid`` low at once through their AND gate,
clears their registers one edge later, and resets the rest of the block an
edge after that. No port accepts or offers a transfer while the logic
behind it is in reset.

===========================================  =================================
Event, counted in rising edges of ``clk``    Effect
===========================================  =================================
Edge k: first edge to sample ``rst_n`` low   Synchronizer first stage low
Edge k+1                                     Synchronized reset asserted,
                                             ``in_ready`` and ``out_valid`` low
Edge k+2                                     Port registers and core reset
                                             flop capture the reset
Edge k+3                                     All other state reset
First edge to sample ``rst_n`` high          Release starts
Three edges later                            ``in_ready`` may rise
===========================================  =================================

Words transferred before edge k+2 are discarded by the reset. The
``scan_out`` ports carry the last flop of each scan chain in every mode.
Most chains end on table or data registers that have no reset, so their
value in the functional mode is unspecified and must not be used. The minimum
reset length is four cycles of ``clk`` with ``rst_n`` low. After reset the
configuration registers hold their reset values, every pipeline is empty
and the block waits for a frame or a packet.
