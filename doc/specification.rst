==========================
Molonglo-FPC specification
==========================

Molonglo-FPC compresses BF16 activations at a fixed rate before they are
stored to HBM. Tensor rows arrive from the west on a 128-bit stream, and every
four rows are staged in a ping-pong SRAM buffer and cut into 4x4 blocks. Each
block is coded into exactly 16 x RATE bits. The codes are packed into 64-bit
words that leave through an SRAM FIFO on the east side. The block is hardened
flat in ASAP7 as one level, ``molonglo``, with a main clock of 1.176 ns
(850 MHz).

With six coder lanes the design takes one block every 16/6 cycles, which is
12 input beats in 16 cycles or 10.2 GB/s of BF16. The latency from the last
beat of a four-row group to the output word that holds the start of its code is
constant.
What is seen at the ports and registers is specified in the interface
document. This document describes how the design produces it. The Python model
(``model/molonglo_model.py``) is the reference for every bit of the code.

The RTL is frozen at commit e64ab0f, the six-lane design. From there on an RTL
change needs a reason from a report, a review or a failing test. At the freeze
the block synthesizes to 50,774 standard cells (8,262 flops) with 6,693 um2 of
cell area, beside the six SRAM macros (3,933 um2). At 54% starting utilization
and 2:1 that gives a core of 197.856 x 99.360 um and a die of 202.176 x
103.680 um (run r11).

Data flow
=========

Data moves west to east, and so do the units on the floorplan.

::

   in_*  --> line_stager --> block_float --> block_transform --+
             (2 staging SRAMs)                                  | block bus
                                                                v
   out_* <-- out_fifo <-- packer <-- result bus <-- coder_lane x 6
             (4 FIFO banks)

A tensor is a sequence of rows of WIDTH values. The line stager writes each
beat of eight values into one staging SRAM until four rows (a group) are
complete, while it reads the previous group from the other SRAM. The reader
fetches one column of beats at a time (rows 0 to 3), and these four reads give
two 4x4 blocks. The block-floating unit aligns a block's 16 values to a shared
exponent. The transform unit decorrelates them and puts the coefficients in
negabinary. A block then goes to one of six coder lanes, which codes its 16
bit planes at one plane per cycle and stops exactly at the block's budget. The
packer appends the finished codes to the word stream, and the output FIFO
holds the words until they are due and the fabric takes them.

RATE and WIDTH come from the CTRL register on the register clock ``clk_reg``.
They are stored with every staged group and travel with every block, so a
change between tensors never reaches blocks of an earlier tensor.

The code
========

This section fixes the code bit for bit.

Tensor layout
-------------

A tensor consists of rows of WIDTH BF16 values, where WIDTH is a multiple of
8 from 8 to 512. A beat carries eight values, value i in
``in_data[16i+15:16i]``, lowest column first, so a row is WIDTH/8 beats.
``in_last`` marks the tensor's last beat. Rows are grouped by four from the
start of each tensor. A tensor that ends inside a row or inside a group is
completed with zero values (0x0000) to the end of its four-row group. The
stager produces these values by masking whatever was never written.

A group of WIDTH values per row gives WIDTH/4 blocks, numbered left to right.
Block b holds columns 4b to 4b+3 of the group's four rows. Inside a block,
value (i, j) is column 4b+i of group row j, and its index is i + 4j.

Block-floating
--------------

Each value has a sign s, a biased exponent e (8 bits) and a mantissa m
(7 bits). A value is normal when e >= 1. Zeros and subnormals (e = 0) become 0.
Infinities and NaNs (e = 255) are treated as ordinary values with exponent 255
and significand {1, m}.

emax is the largest e over the block's normal values. A block with no normal
value is a zero block. For each normal value the significand q = {1, m} lies
in 128..255, and its aligned magnitude is

   a = (q << 6) >> (emax - e)

which truncates toward zero and gives 0 for an exponent difference of 14 or
more. The aligned value is a, negated when s = 1, as a 16-bit two's-complement
number. The largest significand therefore lands on bit 13, and bits 14 and 15
are guard bits.

Transform
---------

The transform uses 16-bit two's-complement arithmetic that wraps modulo 2^16,
and ``>>`` is an arithmetic shift. One lifting step on four values is::

   lift(x, y, z, w):
     x += w; x >>= 1; w -= x
     z += y; z >>= 1; y -= z
     x += z; x >>= 1; z -= x
     w += y; w >>= 1; y -= w
     w += y >> 1; y -= w >> 1
     return (x, y, z, w)

It is applied first along each row j to (v[4j], v[4j+1], v[4j+2], v[4j+3]),
and then along each column i to (v[i], v[i+4], v[i+8], v[i+12]).

Coefficient k (k = 0..15) in sequency order is v[P[k]] with

   P = [0, 1, 4, 5, 2, 8, 6, 9, 3, 12, 10, 7, 13, 11, 14, 15]

and each coefficient c_k is converted to negabinary as
u_k = ((c_k + 0xAAAA) ^ 0xAAAA) & 0xFFFF.

Block code
----------

A block's code is exactly B = 16 x RATE bits, with RATE from 2 to 8, so B is
32 to 128 bits. Bits are written LSB first into the stream.

* A zero block is a single 0 bit followed by zeros to B bits.
* Any other block starts with a 1 bit (the nonzero flag) and emax in bits 1 to
  8, LSB first. The bit planes follow with a budget of B - 9 bits (at most 119),
  and zeros fill the code to B bits.

Planes are coded from p = 15 down to 0. Bit k of plane word x is bit p of u_k.
The coder keeps a significance count n (0 to 16, starting at 0) and the
remaining budget b. For each plane, while b > 0::

   m = min(n, b); emit x[0 .. m-1] (x[0] first); b -= m; x >>= m
   if m < n: stop
   while n < 16 and b > 0:
     b -= 1; emit (x != 0); if x == 0: break            # group test
     while n < 15 and b > 0:
       b -= 1; emit x & 1; if x & 1: break              # unary run
       x >>= 1; n += 1
     x >>= 1; n += 1

The same plane in closed form, without the budget, uses h for the highest set
bit of x (h = -1 when x = 0), n' = max(n, h + 1) and c for the number of set
bits of x at or above bit n. The plane's length is

   L = n' + c + (1 if n' < 16) - (1 if h = 15 and n < 16)

With the budget, the plane emits min(L, b) bits, b becomes b - min(L, b), and n
becomes n'. The model checks this form against the loop, and the lanes
compute it (see Coder lanes).

Stream and words
----------------

Block codes are appended to their tensor's stream in block order, with groups
in order. Output word k of a tensor holds stream bits 64k to 64k+63, with bit
64k in bit 0. The final word of a tensor is padded with zeros and carries
``out_last``. The next tensor starts at bit 0 of a new word.

Examples
--------

A block in which every value is 1.0 (0x3F80) has emax = 127 and 16 aligned
values of 8192. The transform leaves c_0 = 8192 and all other coefficients 0,
and u_0 = 0x6000 (bits 14 and 13). At RATE 2 the code is:

==========  ============  =================================================
Bits        Content       Why
==========  ============  =================================================
0           1             nonzero flag
1 to 8      1111111 0     emax = 127, LSB first
9           0             plane 15 is empty, group test 0
10 to 12    1 1 0         plane 14, group test 1, unary run ends at once
                          (n becomes 1), group test 0
13, 14      1 0           plane 13, one significant bit, group test 0
15 to 31    0 ...         planes 12 to 5 give 0 0 each, and plane 4 gets one
                          bit before the budget of 23 bits runs out
==========  ============  =================================================

The 32-bit code is 0x00002CFF. At RATE 4 and 8 the code has the same value,
because the remaining planes only add zeros.

A second block has row 0 = (1.0, 3.0, -0.5, 0), a subnormal (0x0001) at
(3, 1), and zeros elsewhere. emax is 128 (from 3.0), the aligned row 0 is
(4096, 12288, -2048, 0) and the subnormal becomes 0. The codes, stream bit 0
in the least significant bit, are:

====  ==========================
RATE  Code
====  ==========================
2     0x81001101
3     0xFD6081001101
4     0xB485FD6081001101
====  ==========================

Each code is a prefix of the code at a higher rate, because a larger budget
only lets the coder go further down the same bit sequence.

Units and pipeline
==================

=====================  =====================================================
Module                 Work
=====================  =====================================================
``line_stager``        input register, two ``sram_sp_256x128`` staging
                       SRAMs, writer, frame counter and reader, a four-word
                       assembly buffer
                       and a 256-bit register for the second block of a pair,
                       and the last gate of ``in_ready`` (``stream_ready``)
``block_float``        largest exponent, alignment, truncation, sign, zero
                       flush, in two stages
``block_transform``    row and column lifting in four stages, sequency order,
                       negabinary, block bus register
``coder_lane`` (6)     block register, 16 plane updates, code buffer, result
                       register
``packer``             lane select register, bit offset, partial word, up to
                       three complete words per cycle
``out_fifo``           four ``sram_1r1w_128x64`` banks, five register words,
                       release timing, freeze control, output register
``reg_block``          CTRL, STATUS, INFO and STALLS on ``clk_reg``, with
                       the STALLS synchronizers and Gray decode
``cfg_cross``          ENABLE synchronizer, pending and working copies of
                       RATE and WIDTH, acceptance of new tensors, BUSY
``stall_counter``      stall flag, the register-port clear brought into
                       ``clk`` (also for ``cfg_cross``), 32-bit count and its
                       Gray copy (release 1.3)
=====================  =====================================================

The wrappers ``sram_sp_256x128``, ``sram_1r1w_128x64``, ``clock_gate``,
``sync_2ff`` and ``reset_sync`` hold every kit macro, clock gate and
synchronizer. The top ``molonglo`` has the parameter ``LANES``, which can be 6,
7 or 8. Only 6 is built and verified, and the timing below is for 6. The other
two values are elaborated and linted in CI (see Frame).

Frame
-----

A lane codes one block in exactly 16 edges, so six lanes take six blocks, or
three column pairs, in every 16 edges. The reader therefore works to a frame of
16 cycles with three slots of four cycles, at frame offsets 0 to 3, 4 to 7 and
8 to 11. Offsets 12 to 15 are idle. A column pair is always read within one
slot, rows 0 to 3 in turn, and the pairs of a group take consecutive slots.
The next group's first pair takes the slot after its predecessor's last pair.

The frame counter ``frame`` in the stager advances at every edge at which the
pipeline is not frozen, and it holds in a freeze together with the lane
pointer (see Freeze). Its phase runs on from group to group, across tensor ends
and WIDTH changes, and only a ``clk`` reset sets it (see Resets). A group at
WIDTH 512 holds 64 pairs, 21 1/3 frames, so restarting the frame at each group
would leave slots empty at every boundary. That would cost about 3% at WIDTH
512 and two thirds of the rate at WIDTH 8, where a group is one pair.

In a steady stream every slot carries a pair, and a lane receives a block
exactly every 16 edges. That is one block every 16/6 cycles, and one beat in
each of 12 cycles out of 16 on average.

The frame has LANES/2 slots, rounded down. With 8 lanes it has four slots and no
idle offsets, so the reader runs at one read per cycle. With 7 it has three, the
same as with 6, and the seventh lane adds no throughput.

Timing of one group
-------------------

Edges are counted from the edge at which a group's last beat transfers, with
``out_ready`` held at 1.

==================================================  ==========
Step                                                Edge
==================================================  ==========
input register                                      0
SRAM write of the last beat                         1
four reads of column pair 0 (rows 0 to 3)           2 to 5
block-floating, two stages                          6, 7
transform, rows then columns, four stages           8 to 11
reorder, negabinary, block bus register             12
lane block register, plane 15 prepared              13
16 plane updates                                    14 to 29
last plane's bits into the result register          30
lane select register (OR of the lanes' results)     31
packing                                             32
FIFO write                                          33
release of the word holding the group's first bit   37
output register                                     38
that word transfers                                 39
==================================================  ==========

Block 2c and 2c+1 of a group come from column pair c, which is read in the
c-th slot after the group's first. Pair 0 is read at edges 2 to 5. A pair in the
next slot of the same frame is read four edges after the pair before it, and a
pair that follows the idle offsets eight edges after it. Block 2c+1 runs two
edges behind block 2c. The group's last beat transfers at the end of a cycle at
frame offset 2, 6 or 14, so its first read falls in the cycle at offset 4, 8 or
0, the first cycle of a slot.

Line stager
-----------

Every beat is registered at the port and written one edge later. The SRAM
address is {row[1:0], beat column[5:0]}. Each staging SRAM belongs to the
writer or to the reader. The writer fills one SRAM with a group, and at the
group's last beat the SRAM passes to the reader. An SRAM passes back to the
writer at the edge of the reader's last read, and the writer's first write to it
comes one edge later at the earliest, at the same edge at which that read's data
is captured in a register. The kit's SRAM model drives its output to X at every
edge with chip enable low, so read data must be captured at the edge after the
read. In a freeze the SRAM stays with the reader until the captured read is
taken (see Freeze).

The reader issues rows 0 to 3 of beat column c, one read per edge. The first
three rows go into the assembly buffer. At the edge after the fourth read, the
first block (the low four values of each row) enters the block-floating unit
from the assembly buffer and the fourth read's data, and the second block is
copied into its own 256-bit register. The second block enters two edges later,
because the next pair's reads overwrite the assembly buffer from the next edge
on. The reader replaces every value that lies beyond the tensor's end by zero.

The reader reads only in the cycles of a slot, so a group of P = WIDTH/8 pairs
takes P slots. A group's last beat is accepted only when the reader can take
the group over at the next edge and read its first pair in the slot that starts
one cycle later. This keeps the path from the last beat to the first word the
same for every group. The rule, in the terms that the testbench checks, is this.
Number the slots along the stream from the reset on. If a group's first pair
takes slot s, the next group's first pair takes slot s + P at the earliest, and
the next group's last beat transfers only at the end of a cycle two cycles
before a slot s' >= s + P starts (frame offset 14, 2 or 6). It transfers at the
first such cycle at which it is offered and the input register has room, and
its first pair then takes slot s'.

The other beats of a group are accepted whenever the input register has room.
They take WIDTH/2 - 1 cycles, and the previous group's slots take at least 4P =
WIDTH/2 cycles, so in a steady stream the writer is always ahead and every
group's last beat waits for its slot. ``in_ready`` is 0 for that wait, which
paces the input to the reader. In a steady stream of one WIDTH a group's last
beat therefore comes 16P/3 cycles after the previous one on average, and the
groups use every slot. A short group, the first group after a change of WIDTH
and a beat after an input gap wait only for the next free slot.

After a ``clk`` reset the cycle that follows the last edge at which the
synchronized reset acts has frame offset 14. With d as in Resets, the cycle that
ends at edge e has offset (e - d - 4) mod 16 until the first freeze. The cycle
that ends at edge d+6, the first at which a beat can transfer, has offset 2, so
a tensor of one beat offered at once transfers at d+6 and is not held. A reset
leaves no slot taken, so the first group after it transfers its last beat at
the first cycle at offset 14, 2 or 6 at which it is offered.

Block bus
---------

The transform drives one register at edge 12 of each block, which feeds every
lane.

=====================  ======  ==============================================
Signal                 Bits    Meaning
=====================  ======  ==============================================
``block_valid``        1       a block is on the bus for one cycle
``block_data``         256     u_k in [16k+15:16k], sequency order, negabinary
``block_exponent``     8       emax, 0 for a zero block
``block_nonzero``      1       the nonzero flag
``block_rate``         4       RATE of the block's group
``block_group_first``  1       the first block of a group
``block_tensor_last``  1       the last block of a tensor
=====================  ======  ==============================================

A lane pointer in the top advances on each ``block_valid`` and loads the lanes
in turn, so a lane's next block comes three pairs after its last. Any 16
consecutive edges without a freeze contain exactly three slot starts, so three
pairs later is at least 16 edges later, and a lane's turn never comes while it
is busy. In a steady stream it is exactly 16 edges.

Coder lanes
-----------

A lane loads its block register at edge 13, and the word of plane 15 with its
prepared terms is formed from the block bus in the same edge. It then updates
once per edge at 14 to 29, one plane each, and the last plane's bits reach its
result register at 30. The lane loads its next block at the same edge as its
sixteenth plane update, so its period is exactly 16 edges.

The plane loop sets the clock. For each plane the lane prepares, one cycle
ahead from the block register, the plane word x, its highest set bit h and the
count of set bits at or above each possible n (17 small counts). In the loop
cycle it selects the count by n, forms n' and L as in the closed form, clips L
to b, and updates n and b and the stop flag. No part of the loop is pipelined
across planes, and it has no timing exception. The emitted bits of a plane are
written into the 128-bit code buffer one cycle behind the loop, at the offset
given by the bits already used. The project's timing script reports the worst
loop path of each lane at every stage of the flow.

``coder_lane`` outputs ``result_valid`` for exactly one cycle after its edge
30, with ``result_code[127:0]``, ``result_rate``, ``result_group_first`` and
``result_tensor_last``. All outputs are 0 when ``result_valid`` is 0, so the top
combines the lanes with an OR into the result bus. Each lane's part of the OR
is placed in its own slot along the bus.

Packer
------

The packer registers the result bus at edge 31 and packs at edge 32. It
appends the block's B bits at the current bit offset and registers up to three
complete 64-bit words (``word_count``, ``word_data[191:0]`` in stream order,
``word_last``). At a tensor's last block it pads the final word with zeros and
flushes it, and the next tensor starts at offset 0. Three words in one cycle
happen only at RATE 7, when a tensor's last block starts at bit 32 or 48 of a
word. The packer also marks the word that holds a group's first bit
(``word_timed``) and the edge at which a group's first block was packed
(``group_mark``).

Output FIFO
-----------

The FIFO has four ``sram_1r1w_128x64`` banks, word w in bank w mod 4, so the
three words of one cycle go to three different banks. Beside the 512 SRAM
words it has five words of register storage, for a capacity of 517 words.

* A two-word queue between the SRAM read and the output register. A read is
  issued one cycle before its word is there, so when ``out_ready`` falls the
  queue takes the word in flight and the word read in that cycle.
* The output register, which drives the port.
* Two overflow registers, because the registered stall is decided before the
  FIFO knows how many words (up to three) arrive next.

The eight-lane design had an eight-word queue, because its fabric stall of 512
cycles needed 519 words of room (see FIFO capacity and fabric stalls). With six
lanes the SRAMs have room to spare, so the queue keeps only the two words that
the read latency needs. The register words add no latency. The kit's register file returns the old word
when a word is read at the edge it is written, so a word is read at the edge
after its write at the earliest. No word is ever lost or overwritten.

Release of output words
-----------------------

A word is released from the FIFO to the output register by these rules.

* The word that holds the first bit of a group is timed. It is released five
  edges after the packer's ``group_mark`` for that group (edge 37), and not
  earlier, whether it became complete with the group's first block or only
  with the second.
* Every other word is released at the first edge at which it is complete and
  in the FIFO and all earlier words have been released. With the output
  flowing, that is one edge after its FIFO write.
* A released word enters the output register at the next edge at which the
  register is empty or its word transfers. Until then it waits in the FIFO's
  register storage.
* Words never overtake each other. After a stall, a timed word whose release
  edge has passed is released as soon as it reaches the FIFO head.
* While complete words are due, the output register is refilled at every edge
  at which its word transfers, so the output can send one word per cycle.

A word holds the first bit of at most one group, because a group is at least
64 bits.

Latency
-------

The timed word must be in the FIFO before its release at edge 37. Whether it
needs one block or two depends on the rate and on where the group starts inside
its word. A group is WIDTH/4 blocks of 16 x RATE bits, which is 32 x (WIDTH/8)
x RATE bits. When WIDTH/8 is even, or RATE is even, every group starts at bit 0
of a word. When both are odd, the groups of a tensor start alternately at bit 0
and bit 32. A tensor always starts at bit 0. Block 0 reaches the FIFO at edge
33 and block 1 at edge 35.

.. list-table::
   :header-rows: 1

   * - RATE
     - B (bits)
     - Group start in word, WIDTH/8 even
     - Group start in word, WIDTH/8 odd
     - Word holding the first bit written to the FIFO
     - Release
     - Transfer
   * - 2
     - 32
     - 0
     - 0
     - 35 (needs block 1)
     - 37
     - 39
   * - 3
     - 48
     - 0
     - 0 or 32
     - 35 at bit 0 (needs block 1), 33 at bit 32
     - 37
     - 39
   * - 4
     - 64
     - 0
     - 0
     - 33
     - 37
     - 39
   * - 5
     - 80
     - 0
     - 0 or 32
     - 33
     - 37
     - 39
   * - 6
     - 96
     - 0
     - 0
     - 33
     - 37
     - 39
   * - 7
     - 112
     - 0
     - 0 or 32
     - 33
     - 37
     - 39
   * - 8
     - 128
     - 0
     - 0
     - 33
     - 37
     - 39

For example, at RATE 3 and WIDTH 8 a group is 96 bits. Group 1 starts at bit
32 of word 1 and needs only 32 bits of its first block (48 bits), so that word
is complete at edge 33. Group 2 starts at bit 0 of word 3, and the word is
complete only when the second block arrives at edge 35. Both words are
released at 37 and transfer at 39.

The timed word also needs every earlier word out of the way by edge 37. Take
the group before, with k' blocks and its last beat at T'. Its k'/2 pairs take
as many slots of four cycles, so the current group's last beat comes at T >= T'
+ 2k'. It has at most 2k' words (B is at most 128 bits, and the padded final
word of a tensor fits in that count). Its timed word enters the output register
at T' + 38, and the rest follow one per edge. Every word is in the FIFO one edge
after the block that completes it is packed. The group's last pair is read in a
slot before the current group's first, so its last block is packed at T + 30 at
the latest. Idle offsets between the slots only spread these words out.
Working the release rules through these bounds puts the group's last word in
the output register by T + 37 at the latest, so it transfers by T + 38, the edge
at which the current group's timed word enters the register. The tightest case
is WIDTH 8 at RATE 8, with T = T' + 4 and four words in the group before, whose
last word enters at T' + 41 = T + 37. There is no spare edge, but none is
needed. So with ``out_ready`` held at 1, the
word holding a group's first bit transfers exactly 39 edges after the group's
last beat, at every rate, offset and tensor end. The requirements allow 41.

Freeze
------

A single register in ``out_fifo``, ``stall``, freezes the middle of the
pipeline when the FIFO runs out of room. While ``stall`` is 1 the reader, the
frame counter, the block-floating unit, the transform, the lanes, the lane
pointer and the packer hold their state. The frame must hold with the lanes. A
lane loaded at offset 11 and frozen for three edges finishes three edges late,
and a frame that ran on would hand it its next block while it still had three
planes to code.

A freeze that begins at the edge after a group's last beat finds the frame at
offset 15, 3 or 7 and the beat in the input register. The beat waits there,
the reader takes the group over at the first edge after the freeze, and its
first pair takes the slot that follows, so the group keeps its slot in frame
time. With six lanes this case cannot arise, because words reach the FIFO
only at offsets 0, 2, 4, 6, 8 and 10, and a freeze begins only at one of
those. The rule stands for the other legal lane counts.

``stall`` is 1, and the pipeline frozen, in every cycle after an edge after
which the four SRAM banks hold all 512 words, and in no other. A word counts
from the edge at which it is written into a bank to the edge at which it is
read out. Words already read out of the banks, in the output register, the
two-word queue or the read in flight, do not count. In a long fabric stall
those are three words, so a freeze begins once 515 words are waiting. While
``out_ready`` has been 1 in every cycle since the ``clk`` reset, the FIFO never
holds more than 7, and no freeze can occur. Data registers hold through their
clock gates, and valid and control flops through their enables. The overflow
registers take the words that the packer hands over in the cycle before the
freeze takes effect, so no word is lost.

The writer is not frozen. It keeps filling its SRAM. A group's last beat is
not accepted while the reader is frozen, and a group's first beat that finds
no SRAM free yet is held in the input register with ``in_ready`` at 0. The
reader re-reads across a freeze, so no read data is lost, whichever cycle the
freeze starts in. An SRAM whose last read is still only on the SRAM output when
a freeze starts stays with the reader until that data is captured.

FIFO capacity and fabric stalls
-------------------------------

A fabric stall of up to 512 cycles at RATE 8, with the source always valid
and tensors of one WIDTH, leaves ``in_ready`` exactly as it would be without
the stall, at any WIDTH and any starting phase. We count it in words.

* At RATE 8 a beat becomes exactly one word. In a full stream the reader takes
  three pairs, 12 beats, in every 16 cycles, so words arrive at 0.75 per cycle,
  and the output can take one per cycle.
* In normal flow a word waits 5 or 6 edges between its FIFO write and the
  output register (the timed word from 33 to 38, its partner from 33 to 39).
  The FIFO therefore holds at most 6 words, and with the packer's registered
  words at most 7.
* During a stall the reader keeps its slots and no word leaves. A stall of 512
  cycles covers exactly 32 frames, so it adds 384 words. After it the output
  drains at one word per cycle against 0.75 in.
* The FIFO plus the packer therefore reach at most 384 + 7 = 391 words, well
  inside the 512 SRAM words. The stall register never rises, the frame and the
  reader keep their schedule, and the input is paced exactly as without the
  stall.

This holds for a stall that starts from normal flow, with at most 7 words in
the design. The 384 words drain at a net 0.25 words per cycle, so a second
long stall that follows within about 1,500 cycles can freeze the pipeline.

At lower rates a stall adds fewer words, because a beat makes less than one
word.

A longer stall does freeze the pipeline. By the rule of Freeze, the stall
register rises once 515 words are waiting, about 680 cycles into the stall. The
frozen pipeline keeps its blocks in flight, and the writer goes on filling its
own SRAM until a group's last beat must wait. ``in_ready`` first falls for
longer than the pacing at the first edge after the freeze begins at which the
frozen design must hold a beat: a group's last beat that the pacing would take,
or a group's second beat whose first beat waits for the SRAM that the frozen
reader holds. In a stall that starts 150 beats into a steady stream at RATE 8
this is stall edge 682 at WIDTH 8 and 1131 at WIDTH 512 (run r11,
``+test=stall``, figures ``stall_in_ready_fall_width8`` and
``stall_in_ready_fall_width512``), and the testbench derives both edges from
the rule above. No data is lost for a stall of any length.

Clocks and the configuration crossing
=====================================

==========  ========  ================  =================  =================
Clock       Port      Functional mode   Shift mode         Domain
==========  ========  ================  =================  =================
clk         clk       1.176 ns          10 ns              all of the data
                                                           path
clk_reg     clk_reg   10 ns             10 ns              ``reg_block``
==========  ========  ================  =================  =================

The two clocks are asynchronous. Three signals cross between them, each with
its own scheme, and each reset comes in from outside.

* ENABLE passes into ``clk`` through ``sync_2ff`` in ``cfg_cross``.
* RATE and WIDTH are captured into the pending copy at the synchronized rising
  edge of ENABLE. They change only at a ``clk_reg`` edge before which ENABLE
  was already 0, by a write or by the register reset, so they hold from the
  rise of ENABLE until at least one ``clk_reg`` period after its fall, and
  they have been stable for at least two ``clk`` cycles at the capture. The
  working copy is loaded from the pending copy when a tensor's first beat is
  accepted. Besides the asynchronous clock groups, the RATE and WIDTH paths get
  a maximum delay of one ``clk`` period, so that their bits arrive well inside
  the two cycles of stability.
* BUSY is formed in a ``clk`` flop and passes into ``clk_reg`` through two
  flops. It covers a tensor in progress and any block or word in the pipeline,
  packer, FIFO or output register.
* Each reset is synchronized in its own domain by ``reset_sync``.
  ``rst_reg_n`` is also synchronized into ``clk``, for the clear of the STALLS
  count and to stop new tensors (see Resets).
* From release 1.3, the STALLS count leaves ``stall_counter`` in Gray code and
  enters ``clk_reg`` through 32 ``sync_2ff`` in ``reg_block`` (see The STALLS
  crossing below).

The crossing relies on ``clk_reg`` being slower than three ``clk`` periods. A
register access takes at least two ``clk_reg`` cycles, and the register reset
clears ENABLE at once but lets no write set it before d+2 (see Resets). ENABLE
therefore stays low for at least two ``clk_reg`` cycles and high for at least
one (a write that sets it can be followed by the reset at the next edge), which
in either case is long enough for the synchronizer to see every change. The
capture of the pending copy comes two ``clk`` edges after the synchronizer
first samples ENABLE as 1, and at most two ``clk`` edges after its last sample
of 1, which is within one ``clk`` period of the fall of ENABLE at the flop. It
therefore completes within three ``clk`` periods of that fall, before RATE or
WIDTH can change, whether ENABLE falls by a write or by the register reset. The
port timing that results is given in the interface, Configuration timing.

The STALLS crossing
-------------------

``stall_counter`` registers the stall condition (the FIFO's valid and not
``out_ready``) in ``stall_sample``, a port register, and again in
``stall_counted``. A stall is counted at the second edge after the one at which
it is seen. Both flags are reset by the ``clk`` reset, and the count step is
also blocked while it is asserted. The synchronized ``clk`` reset acts two
edges after ``rst_n`` is first sampled low, so the stall edges seen in those
two edges, while ``out_valid`` is already 0 at the port, are dropped again in
the flags before they reach the count. We take the FIFO's valid rather than
``out_valid`` because the raw ``rst_n`` must reach no flop but its
synchronizer.

The count and its Gray copy are held in 64 flops behind four clock gates of
16 flops each, so that no gate drives more than the kit's ICGx1 can keep under
the clock-pin slew limit. The gates open for a counted stall or for the clear.
Unlike every other gate, they are not forced open by the ``clk`` reset, since
that reset must leave the count. The clear is ``rst_reg_n`` through a
``reset_sync`` on ``clk`` (``u_clear_sync``). While it is asserted, the count
and the Gray copy load 0.

The Gray copy is loaded in the same edge as the count, from the next count, so
it changes in one bit at a step and is taken straight from flops. The
``clk_reg`` side samples it in two flops per bit, reset by the register-port
reset, and decodes it to binary for the read mux. The SDC bounds each Gray
bit's path to one ``clk`` period, so that the bits' skew stays below a period
and a sample is one of two neighbouring counts.

Only the clear moves the count by more than one step. We worked the crossing
through each reset as follows.

* ``rst_reg_n``: the clear reaches the count within four ``clk`` edges of the
  fall, and the ``clk_reg`` samples are reset at the third ``clk_reg`` edge
  after the fall, or the fourth when the first low sample is lost. A sample
  taken in between can mix the old count with 0, but it is never returned,
  since ``reg_rdata`` is gated with ``rst_reg_n`` and with the synchronized
  reset, and the reset then clears the samples and the read register. After the
  reset, the samples start from 0 and pick up the count, which restarted from 0
  at the first or second ``clk`` edge after the rise. The first sample after
  the reset is taken at d+2, so a read at d+2 or d+3 returns the reset value of
  the samples, 0, which is also the count that the ``clk`` side held during the
  clear. A read from d+4 on returns a sample of the restarted count.
* ``rst_n``: neither the count nor the Gray copy has the ``clk`` reset, so
  they keep their value, and the flags keep the step at 0 while out_valid is
  held at 0. The crossing never sees a jump.
* Both: the clear does not depend on ``rst_n``, so it acts as alone.

The minimum length of ``rst_reg_n``, 3 ``clk_reg`` edges (see Minimum length),
is more than two ``clk_reg`` periods, which is more than 20 ns at 10 ns and at
least six ``clk`` periods at the fastest ``clk_reg`` that the configuration
crossing allows. That covers the four ``clk`` edges that the clear needs,
provided ``clk`` runs during the reset as Resets requires. The read window at
the ports is given in the interface, Stall count.

Clock trees
-----------

The ``clk`` tree starts at the pin in the middle of the north edge and the
``clk_reg`` tree at its own north pin. The tree builder gets buffers of
BUFx4f to BUFx12f and the wire figures of M5, on which the trunk runs, and
balances the branches behind the 34 clock gates by level against the free
flops. In the final database (run r16, ``make clock-balance``) the 7,213 gated
flops are clocked on average 15 ps before the 1,019 free ones at SS and 6 ps
before them at FF.

==========  =======  ==============  ==============
Flops       Count    SS mean (ps)    FF mean (ps)
==========  =======  ==============  ==============
free        1,019    337.8           167.8
gated       7,213    322.9           161.4
==========  =======  ==============  ==============

This difference costs no setup margin. The worst setup path runs from a free
stager register (``issued_keep``) into a gated block-floating register that is
clocked 9.7 ps after it, so the skew helps it, and every path between a free
and a gated flop keeps at least 34.9 ps. For hold, paths from gated flops into
free ones lose up to 31 ps to the skew, and hold repair covers them (worst
+9.4 ps at FF, against +7.0 ps for the worst hold path of the flow's own
timing, an input port into the stager).

Hold is repaired to a 10 ps margin at both corners after the clock tree and
again at global route. Detailed routing then takes about 7 ps from the
shortest paths at FF, so the ECO stage repairs every path below 6 ps on
extracted parasitics, again to 10 ps, before its full detailed route. A chip
that times sixteen copies flat reads hold inside a copy a few ps worse than
the block alone, and the 6 ps are kept for that (run r15). The report that ``clock_tree_synthesis`` prints gives a skew of
about 280 ps, because it counts the clock gates' own CLK pins, which are
reached early by design.

The ten SRAM clock pins (one on each staging SRAM, a write and a read clock on
each FIFO bank) are taken off the net before the tree is built, because the
tree builder would give the macros a short tree of their own. Each pin then
gets its own buffer, fed from the net one level above the nearest ungated leaf
buffer of the register tree, so that the SRAM behind its extra buffer is
clocked with the leaves and the leaf nets keep their flops alone. Fed from the
leaf buffer's own input, as up to run r12, the staging SRAMs were clocked 45 ps
after the block-floating registers, and their read path into block_float had
only 2.7 ps of setup slack. One level higher (run r13) it is no longer among
the 200 worst setup endpoints, the worst setup slack rose to +32.5 ps, and
hold repair needed 965 fewer buffers.

The port budgets count from the mean clock arrival at the registers, so the
registers of one interface should be clocked close together. The design holds
the port registers of each interface to a skew of at most 60 ps at each corner
and the stream interfaces to a mean insertion delay of at most 450 ps at SS.
The project's final checks measure both.

Resets
======

``rst_n`` (``clk``) and ``rst_reg_n`` (``clk_reg``) are asynchronous and active
low. Each is sampled by a ``reset_sync`` of two plain flops in its own domain.
All flops use the synchronized reset synchronously, and every clock gate's
enable is forced on while its domain's synchronized reset is asserted, so every
flop sees the reset. The clocks must run during a reset. The STALLS count and
its Gray copy are the exception from release 1.3: they are cleared only by
``rst_reg_n`` synchronized into ``clk`` (see The STALLS crossing).

The handshake outputs of each port are gated both with the reset pin and with
the synchronized reset of their domain, so that no port takes a transfer while
the logic behind it is in reset, with the pin high or low. ``rst_reg_n`` also
reaches a few flops of ``reg_block`` directly, and it is synchronized into
``clk`` a second time to stop new tensors (see Reset of ``clk_reg`` alone).

Minimum length
--------------

Each reset must be low across at least 3 rising edges of its own clock. The
first low sample can be lost to metastability in the synchronizer's first flop,
the next two pass it through both flops, and the synchronized reset then acts
on every flop of the domain at the following edge. One such edge clears every
pipeline stage, handshake and synchronizer of the domain, because all of them
reset synchronously and no gate is closed.

Let d be the first edge at which the reset is sampled high. The synchronized
reset acts at every edge from the third after the fall, or the fourth when the
first low sample is lost, up to and including d+1. A reset of minimum length
whose first low sample is lost therefore acts at d and d+1 only, when the pin
is already high. This is why the ports are gated with the synchronized reset
as well as with the pin.

Reset of ``clk`` alone
----------------------

Every block in flight, every FIFO word and the packer's partial word are
discarded, and the staging SRAMs return to the writer. The register block is
untouched. A tensor cut by the reset is lost, and the next beat accepted is a
tensor's first beat. The ENABLE synchronizer is reset to 0. If ENABLE is 1,
the data path sees a synchronized rising edge afterwards and takes RATE and
WIDTH from CTRL again.

``in_ready`` is gated with ``rst_n`` in ``stream_ready`` and with the
synchronized reset in the stager's ``stream_open`` ahead of it, and
``out_valid`` with both in ``valid_gate``. Both are therefore 0 while ``rst_n`` is
low and at every edge at which the synchronized reset acts, up to and including
d+1, and they stay 0 until the data path is out of reset. The ENABLE
synchronizer samples 1 at d+2 and d+3, the pending copy is captured at d+4, and
``in_ready`` rises after d+5, so the first beat can transfer at d+6.

Reset of ``clk_reg`` alone
--------------------------

Besides its synchronizer, ``rst_reg_n`` reaches the flops of ``reg_block`` that
a request loads (the acknowledge and read-data registers, CTRL and CFG_ERROR),
where it blocks the take of a request and clears ENABLE. The SDC bounds these
paths to 1 ns from the port in functional mode, in both grades, and to one
shift period in shift mode. At every ``clk_reg`` edge that ``rst_reg_n``
precedes low by more than 1 ns, no request is taken and ENABLE is cleared. At
an edge closer to the fall either flop may still see the pin high, and a
request taken there is undone by the reset before its ``reg_ack`` can be seen.
RATE and WIDTH return to their reset values only at an edge at which the
synchronized reset acts and before which ENABLE was already 0. Like a write,
the reset thus changes them only at an edge before which ENABLE was 0, which
the configuration crossing relies on. CFG_ERROR and the rest of the register
state are reset when the synchronized reset acts. ``reg_ack`` and ``reg_rdata``
are gated with ``rst_reg_n`` and with the synchronized reset, and the SDC
bounds the paths from ``rst_reg_n`` to ``reg_ack`` and to all 32 bits of
``reg_rdata`` to one ``clk_reg`` period in both modes and grades.

The data path sees ENABLE fall as after a CTRL write that clears it, taken at
the edge at which the reset clears it. ``rst_reg_n`` also passes the
``reset_sync`` on ``clk`` that clears the STALLS count
(``u_stall_counter.u_clear_sync``), and while its output is asserted
``cfg_cross`` holds ``accept_enable`` at 0. A tensor's first beat is therefore
refused from the fifth ``clk`` edge after the fall on, whatever the ENABLE
synchronizer has seen (the interface, Resets, gives the window). A tensor in
progress is accepted to its end, and everything already accepted is coded and
leaves normally. A request sampled at d+2 is the first one taken, and the next
tensor needs a CTRL write that sets ENABLE, taken at d+2 or later.

Both resets together act as each alone. At power-up, and after scan shifting,
every flop is undefined. ENABLE is cleared while ``rst_reg_n`` is low, and the
clear holds ``accept_enable`` at 0 meanwhile, so no tensor is accepted while
``rst_reg_n`` is low, nor before a CTRL write that sets ENABLE after the
register reset, whatever state the CTRL flops powered up in. ``rst_n`` can be
released before or after ``rst_reg_n``.

Modes, scan and clock gating
============================

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both
clocks at 10 ns). Scan is full scan with the kit's scan flops and synchronous
reset. There are nine chains. Chains 0 to 7 hold the ``clk`` flops, balanced
to within one flop of each other, and chain 8 holds the ``clk_reg`` flops. Chain
i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched by
location after placement, so the RTL ties ``scan_out`` low. Once the clock
tree is built, they are stitched again in the order of the tree: the flops on
one clock leaf follow each other, and the leaf groups are taken in strips from
west to east and in bands along each strip. A link between two flops on one
leaf sees the skew of that leaf alone, so it rarely needs a hold cell.

Clock gates (``clock_gate`` around the kit's ICGx1, test enable ``scan_en``)
gate these registers:

* the lane block registers and code buffers,
* the assembly buffer and the second-block register,
* the transform stages,
* the FIFO output register.

Valid and control flops are never gated. Each gate's enable is ORed with its
domain's synchronized reset. The gates also carry the freeze for the data
registers behind them. In shift mode ``scan_en`` opens every gate.

Floorplan
=========

Sizes
-----

Utilization counts standard cells and macros over the core area, as the
floorplan tool does. The outline comes from the six-lane synthesis of the
frozen RTL (run r11).

============================================  ============================
Item                                          Size
============================================  ============================
standard cells at synthesis                   50,774 cells, 6,693 um2
                                              (8,262 flops)
staging SRAMs, 2 x fakeram_256x128            16.72 x 84.0 um, 2,809 um2
FIFO banks, 4 x fakeregfile_128x64            8.36 x 33.6 um, 1,124 um2
macros together                               3,933 um2
core at 54% (6,693 + 3,933 um2 of content)    19,659 um2
core at 2:1, on the row and track grids       197.856 x 99.360 um
die, 2.16 um margin on every side             202.176 x 103.680 um
============================================  ============================

The core height is rounded to 2.16 um (eight rows, and 45 pitches of the
macros' M4 pins) and the width to 0.432 um, which gives 54.05%. The staging
SRAMs stand upright and flush with the south core edge, which needs a core at
least 86 um tall, and 99.36 um leaves a 13 um channel above them. The turned
arrangement of the plan, with the staging SRAMs along the north and south
edges, would have been needed only below 86 um, so it was not tried.

The plan estimated 50,000 standard cells as placed. The placed six-lane design
has 49,084 standard cells (run r11), 1.8% under the estimate, so the planned
size stands. That count includes the 169 tie cells and the 1,524 buffers of
placement repair, and leaves out the 2,796 tap cells, which the floorplan
adds, and the six macros. Synthesis gives more cells (50,774), because its
3,381 buffers are removed before placement and only part of them come back
in repair. The clock tree and the hold buffers come later and are counted in
the run record.

Columns
-------

The macros stand in fixed columns at the west and east edges, and the
standard cells between them are not fenced.

==============  ================================================================
x (um)          Contents
==============  ================================================================
0 to 48         staging SRAM A (mirrored, pins east) at 2.2 to 18.9, stager logic
                in the 12 um channel, staging SRAM B (pins west) at 30.7 to 47.4
48 to 172       block-floating, transform, the six lanes and the packer
172 to 200      FIFO. Banks 0 and 1 in the north half, 2 and 3 in the south half.
                Banks 0 and 2 are mirrored with pins east, banks 1 and 3 face
                them with pins west and stand flush with the east core edge.
                FIFO control sits in the channel between them, and the output
                register at the east edge in the 32 um gap between the north
                and south banks
==============  ================================================================

Between the macro columns the placer lays the units out in bands from south
to north rather than in columns. The table gives the range of the middle 80%
of each unit's registers (run r11, ``make unit-spread``).

======================  ===============  ===============
Unit                    x (um)           y (um)
======================  ===============  ===============
block_float             54 to 140        4 to 20
block_transform         65 to 167        21 to 46
coder lanes 0 to 5      55 to 182        41 to 88
packer                  135 to 160       72 to 89
======================  ===============  ===============

The plan put the lanes in an array of slots, two rows deep, with the buses on
the centre line. The placer instead spreads the six lanes over the north half
of the band, so their registers interleave and each lane's block register sits
close to the block bus bits that feed it. A fence per lane could hold only the
lane's registers, because flat synthesis names no combinational cell by its
lane, and a fence also keeps repair buffers out. The loop of every lane meets
setup with about 500 ps to spare at placement, so the placer's arrangement was
kept.

The register block sits at the north edge by its pins, and the ``clk`` pin is
at the centre of the north edge.

Pins
----

The macros block M1 to M4, and M5 runs north to south. The west and east pins
are therefore on M4 where no macro is in the way and on M6 where their wires
cross a macro.

* The 131 ``in_*`` pins are spread along the whole west edge. Those in front
  of staging SRAM A cross it on M6, and those above it are on M4.
* The 67 ``out_*`` pins are on M4 in the 32 um gap between the east banks.
* The 69 ``reg_*`` pins, the four clock and reset pins and the 19 scan pins
  are on the north edge.

The tightest port path is ``in_last`` to ``in_ready``, a combinational path
through the stager. It gets 1,176 - 470 - 470 - 35 = 201 ps inside the block,
so the logic that forms it sits in the channel right behind SRAM A. Flat
synthesis merged ``in_last`` into the ready logic and gave it five gates
(-4.6 ps at placement in run r02, -22.3 ps routed in run r03). The last gate
is therefore the module ``stream_ready``, which synthesis keeps whole
(``keep_hierarchy``), and ``in_last`` meets only that gate.

``out_valid`` leaves through the small module ``valid_gate``, which synthesis
also keeps whole. With its reset terms flattened into the top, synthesis
merged the ports of the output FIFO's flag memory and renamed 384 of its
flops, which a functional ECO must keep by name.

Power grid
==========

Signals use M1 to M7, and power uses M8 and M9 with rails and straps below.

=====  ===========  =========================================================
Layer  Direction    Use
=====  ===========  =========================================================
M1,M2  rails        follow the cell rows (0.27 um rows)
M5     north-south  straps over cells and macros, joined to the macros' M4
                    supply pins
M6     east-west    straps joined to M5
M7     north-south  sparse straps that join M6 to M8
M8     east-west    mesh
M9     north-south  mesh, and the block's VDD and VSS pins
=====  ===========  =========================================================

M6 and M8 both run east to west, so without M7 straps the M8 and M9 mesh would
have no connection to the grid below. The M7 straps come in VDD and VSS pairs,
each strap 0.544 um wide and 0.48 um from its partner, one pair every 20.48 um,
with via arrays at cut pitches that keep the deck's via spacing. A pair takes
about 8% of the M7 tracks, which is counted in the routing budget.

The FIFO banks have a grid of their own with two M7 pairs over each bank at a
4.096 um pitch. Without it the east banks stood beyond the last core pair and
the west ones 3 to 8 um from one, so each bank's current ran along the M6
straps to reach M7, and the banks read 2.79% of drop on VSS (run r14). With it
the worst rail reads 1.51% (run r15). Static IR
drop is held to 3% of the supply on each rail, counting 4 mW for each staging
SRAM and 2 mW for each FIFO bank and the logic's power from the workload run. The standard cells are LVT, with SLVT only where timing needs it
and never more than 35% of the cells.

Verification plan
=================

The self-checking testbench (``tb/molonglo_tb.sv``) is written from this
specification and the interface document by a different author than the RTL.
It reads the vectors that ``model/make_cases.py`` writes into ``tests/cases/``
and compares every output word, ``out_last`` included, with the model. In every
run it checks the handshake rules of all three ports. It measures the latency
of every group from the group file and fails on any value other than 39 while
``out_ready`` has been held at 1. While no freeze has occurred since the last
``clk`` reset it also keeps the frame from the reset on and checks that every
group's last beat transfers by the slot rule of Line stager, neither earlier nor
later.

===================  ===========================================================
Run                  What it covers
===================  ===========================================================
+test=workload       RATE 8, WIDTH 512, three tensors of 16 rows (1,536 blocks),
                     source always valid and ``out_ready`` always 1. Prints
                     ``FIGURE lanes``, ``FIGURE lane_cycles_per_block`` (cycles
                     per block times LANES, over a whole number of 16-cycle
                     lane periods of the steady stretch), ``FIGURE
                     latency_cycles`` and ``FIGURE latency_spread``, and gives
                     the activity for power
+test=pacing         the frame: a steady stream at WIDTH 8 (``FIGURE
                     lane_cycles_per_block_width8``), widths whose block count
                     is not a multiple of 6, WIDTH changes between tensors,
                     short last groups, input gaps starting at every frame
                     offset, a one-beat tensor in the first cycle after a
                     ``clk`` reset, and RATE 3 at WIDTH 16 with groups starting
                     in every slot
+test=rates          every RATE from 2 to 8 at WIDTH 8, 24, 136 and 512, and a
                     tensor at WIDTH 40 that ends inside a row
+test=narrow         RATE 3 at WIDTH 8 (groups at bit 0 and bit 32 in turn), and
                     short RATE 7 tensors at WIDTH 8 and 16 (three words from one
                     block)
+test=config         RATE and WIDTH changed between back-to-back tensors, a
                     five-row tensor followed by another, WIDTH 512 to 8
+test=stall          512-cycle fabric stalls at RATE 8, WIDTH 8 and 512, from
                     several starting phases. ``in_ready`` must follow the
                     same pattern as the same input without the stall
+test=freeze         stalls long enough to freeze the pipeline, started at each
                     of the 16 frame offsets (the freezes begin at the six
                     offsets at which words arrive), and random
                     ``out_ready``. No word lost or changed, and
                     ``in_ready`` falls at the edge that Output FIFO gives
+test=special        zeros, negative zero, subnormals, infinities, NaNs, largest
                     and smallest normals, single nonzero values, equal values,
                     alternating signs, exponent spreads of 13, 14 and 15
+test=registers      every CTRL rule, out-of-range values, CFG_ERROR, INFO,
                     address 3, BUSY, the register handshake, ENABLE timing,
                     ENABLE falling, and falling and rising again, mid-tensor
+test=resets         two seeds: ``rst_n`` alone, ``rst_reg_n`` alone and both
                     together, at their minimum lengths and longer, in mid-traffic, during
                     register accesses and in every cycle of the ENABLE
                     crossing, from a random point in traffic, with a beat or a
                     request offered in the first cycle it can be taken
+test=random         random source and fabric gaps on the rates case (seed 1)
                     and the config case (seed 3)
===================  ===========================================================

From release 1.4 the ECO's testbench adds the reset cases of
``+test=reset_repairs``, which the two ``+test=resets`` runs also take in
their ``+repairs=`` lists. ``power_up`` offers a first beat from power-up and
releases ``rst_n`` while ``rst_reg_n`` is still low. ``held_write`` holds a
CTRL write that sets ENABLE across a register reset, presented from before
the fall or first after the first or second ``clk_reg`` edge that sees it. ``overlap`` sweeps the fall of
``rst_reg_n`` in 52 steps of one ``clk`` period across the release of
``rst_n`` and checks the fields that each tensor is coded with.
``enable_fall`` offers a first beat at each of the first eight ``clk`` edges
after a fall of ``rst_reg_n``. ``lost_sample`` makes each reset
synchronizer lose its first low sample of a minimum-length reset, so it
names the synchronizers and runs only with ``INTERNAL_CHECKS``. The
four-state check releases the two resets in both orders from power-up.
``make eco-repairs-check`` runs every case and the four-state check on the
RTL before the repair, where each fails, and on the ECO's copy.

The sign-off draws 30 mutants, and the bench catches 27 of them, within the bar
of 26 (run r11). By our reading the three that survive change nothing at the
ports, and the sign-off's proof does not settle them.

* ``cfg_cross``: the synchronized ENABLE inverted in the capture of the pending
  copy, which then follows CTRL while ENABLE is 0. RATE and WIDTH can change
  only while ENABLE is 0, so the copy holds the same fields when ENABLE rises.
* ``block_float``: the aligned stage's clock gate enable stuck on. Blocks are
  at least 2 cycles apart, so the extra loads write only a stage whose valid
  flag is 0.
* ``block_transform``: the test enable of the block-bus register's clock gate
  stuck at 1, so the register loads at every edge. Its input holds the same
  block between loads, because blocks are at least two edges apart, so the
  extra loads write the value that is already there.

Each of them still breaks a rule of this document, so the testbench has
internal checks of those rules. They name signals inside the design and are
compiled only with ``INTERNAL_CHECKS`` defined, as the bench mutants below do.
The sign-off runs the testbench on flat netlists and allows it the ports alone,
so it builds the testbench without them, and its draw keeps the three as
survivors. With the checks in place, ``signoff run signoff/molonglo.toml
--only lock,design,bench,mutants`` again catches 27 of 30 and names the same
three.

* The pending copy of RATE and WIDTH changes only at an edge at which the
  synchronized reset acts or the synchronized ENABLE rises (``enable_sync &
  ~enable_seen`` before the edge). ``+test=registers`` writes new fields while
  ENABLE is 0, which a copy that follows CTRL takes at once.
* Each of the 34 clock gates is open at an edge only if the synchronized reset
  acts at that edge or its registers take the load that the table gives. A gate
  counts as open when its enable or test enable is 1 before the edge, which is
  what the ICG latches. The testbench holds ``scan_en`` at 0, so a test enable
  at 1 always fails.

==========================  ===================================================
Registers behind the gate   Load
==========================  ===================================================
second-block register       a column pair from the stager
block-floating stage 1      a column pair, or the second block when it is due
aligned stage               a valid block in stage 1
transform stage k           a valid block in the stage before (the aligned
                            stage for stage 0). Stage 4 is the block bus
                            register.
assembly buffer row r       the captured read of row r
packer lane select          a valid result bus
packer stage                a valid lane select
FIFO queue entry e          a fetched word that cannot go straight to the output
                            register, with entry e at the tail
FIFO output register        a queued or fetched word, with the register empty
                            or its word leaving
lane block register         the lane loaded, or coding a plane
lane code buffer            the header, or a plane emitted that is not the last
lane result register        the last plane emitted, or the result valid (it is
                            cleared after its one valid cycle)
==========================  ===================================================

No load except the FIFO's happens while the pipeline is frozen. The unpatched
RTL passes every run of the plan with the checks compiled in.

The bench also has mutants of its own, each a patch of the RTL that
``model/make_cases.py`` writes into ``tests/cases/mutants`` with the run that
must catch it. The first six break the pacing of the frame, and the last three
are the sign-off survivors above. CI applies each to a copy of the RTL and
builds the testbench with its internal checks (``make pacing-mutants``). It
requires the named run to fail, and the unpatched RTL to pass that run and
every run of the plan.

==========================  ==============================================  ===============
Mutant                      Fault                                           Caught by
==========================  ==============================================  ===============
frame_not_held              frame counter runs on in a freeze               +test=freeze
frame_restart               frame restarts at every group                   +test=pacing
frame_reset_value           frame counter resets to offset 0                +test=pacing
slot_dropped                last beat taken whenever the reader is free     +test=pacing
eight_lane_rule             four slots, the eight-lane acceptance rule      +test=pacing
fifo_own_block              every word timed from its own block             +test=pacing
crossing_load_every_edge    pending copy loads at every edge while ENABLE   +test=registers
                            is 0
transform_gate_test_enable  test enable of the block bus register's gate    +test=pacing
                            tied to 1
align_gate_stuck_open       enable of the aligned stage's gate stuck at 1   +test=pacing
==========================  ==============================================  ===============

Beside the testbench the project runs its own short checks:

* the model's tests (``pytest``), which check the closed form against the loop
  and the examples above,
* a four-state reset simulation (Icarus) in which no control output is unknown
  after reset,
* a scan shift simulation of the final netlist, which flushes all nine chains
  in Icarus with cell models built from the kit's Liberty, pulsing each
  chain's clock alone while the other clock is held,
* the per-lane loop timing report at placement,
* the final checks on the routed database with its extracted parasitics: the
  lane count against the RTL's, the loop slack of every lane at SS, the SLVT
  share of cells (at most 35%), utilization, the insertion delay and skew of
  each interface's port registers at both corners, and slew, load and fanout
  at each corner alone,
* the floorplan and scan check in CI (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers),
* the bench mutants above.

Each of these checks has a bad input on which it must fail, run by make beside
it: the reset check without a reset, a floorplan with a turned macro and pins
on the wrong edge, a netlist with one chain's middle flop bypassed, a chain
list one cell short and a netlist with one ``clk`` flop moved onto the
``clk_reg`` tree, and the final checks at tight limits (slew, load and fanout
among them) with one lane too many or too few, and on a copy of the database
whose lane loops are too slow. ``make signoff`` runs every check and its bad
input.

The ``signoff`` command reruns the testbench on the synthesized and final
netlists and judges coverage, mutants, equivalence, clock-domain crossings,
timing in both modes at the slow and fast corners, the layout, the power grid,
IR drop, DRC and LVS.

Measured results
================

The figures come from run r16, one ``make signoff`` of a clean checkout of
release 1.0 with the frozen six-lane RTL, with sign-off's own figures where timing is concerned.
The sign-off ends ``SIGNOFF PASS``, and every own check passes. The runs
record holds the rest.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
cells and cell area at synthesis     50,774 cells, 6,693 um2 (8,262 flops)
standard cells as placed             49,084 (55,935 with the trees and hold
                                     buffers)
core size and utilization            197.856 x 99.360 um, 54.05% at floorplan,
                                     60.0% with the trees and repair
worst loop slack in each lane        +467.9, +436.4, +470.9, +485.5, +481.6,
                                     +474.1 ps at SS
setup and hold slack, both modes     setup +34.9 ps at SS, hold +7.3 ps at FF
latency and its spread               39 cycles, spread 0
cycles per block times LANES         16.000 at WIDTH 512 and at WIDTH 8
power in the workload run            58.1 mW at TT (39.7 mW of it in the SRAMs)
static IR drop                       1.51% on VDD, 1.27% on VSS
SLVT share of cells                  8.82%
scan chain lengths                   8 x 1,029 on ``clk``, 30 on ``clk_reg``
===================================  ==========================================

The SRAM macros have a single typical timing view and no layout, so every
result that rests on them is an estimate.
