=======================
Molonglo-FPC interface
=======================

Molonglo-FPC has three ports: an input stream of BF16 tensor rows on the west
edge, an output stream of 64-bit code words on the east edge, and a register
port on the north edge. The two streams run on ``clk`` and the register port on
``clk_reg``. This document gives everything that can be seen at the ports and
registers. The code itself is defined in the specification, The code, and the
Python model is its reference.

Ports
=====

=================  =====  ======  =========  =====================================
Port               Dir    Width   Clock      Use
=================  =====  ======  =========  =====================================
``clk``            in     1                  main clock, 1.176 ns
``clk_reg``        in     1                  register clock, 10 ns, asynchronous
                                             to ``clk``
``rst_n``          in     1       async      reset of the ``clk`` domain, active
                                             low
``rst_reg_n``      in     1       async      reset of the ``clk_reg`` domain,
                                             active low
``in_valid``       in     1       clk        a beat is offered
``in_ready``       out    1       clk        the beat is taken at this edge
``in_last``        in     1       clk        last beat of a tensor
``in_data``        in     128     clk        eight BF16 values
``out_valid``      out    1       clk        a word is offered
``out_ready``      in     1       clk        the fabric takes it at this edge
``out_last``       out    1       clk        last word of a tensor
``out_data``       out    64      clk        code word
``reg_req``        in     1       clk_reg    request
``reg_write``      in     1       clk_reg    1 for a write, 0 for a read
``reg_addr``       in     2       clk_reg    register address
``reg_wdata``      in     32      clk_reg    write data
``reg_ack``        out    1       clk_reg    the request was taken
``reg_rdata``      out    32      clk_reg    read data
``scan_en``        in     1                  0 in functional mode, 1 in scan shift
``scan_in``        in     9                  scan chain inputs
``scan_out``       out    9                  scan chain outputs
=================  =====  ======  =========  =====================================

Streams
=======

Input
-----

A beat transfers at a ``clk`` edge at which ``in_valid`` and ``in_ready`` are
both 1. A beat carries eight values of one row, value i in
``in_data[16i+15:16i]``, lowest column first. A row of WIDTH values is WIDTH/8
beats, and a tensor is any number of beats, the last one marked by
``in_last``. A tensor that ends inside a row or inside a four-row group is
completed with zeros to the end of its group.

Once ``in_valid`` is 1, the source must hold it, ``in_data`` and ``in_last``
until the beat transfers. ``in_ready`` never depends on ``in_valid`` or
``in_data``. It can depend on ``in_last`` in the same cycle, because a beat
that ends a group may have to wait (see Input pacing). While ``in_valid`` is 0,
``in_ready`` follows whatever ``in_last`` is driven and has no meaning.

Output
------

A word transfers at a ``clk`` edge at which ``out_valid`` and ``out_ready`` are
both 1. Word k of a tensor holds bits 64k to 64k+63 of the tensor's code
stream, with bit 64k in bit 0. The final word of a tensor is padded with zeros
and has ``out_last`` = 1. The next tensor starts in a new word.

Once ``out_valid`` is 1, it stays 1 with ``out_data`` and ``out_last``
unchanged until the word transfers. A ``clk`` reset is the only exception.
``out_valid`` never depends on ``out_ready``, and ``out_data`` and ``out_last``
have no meaning while ``out_valid`` is 0. The fabric may hold ``out_ready`` at
0 for any number of cycles, and no word is ever lost or reordered.

Input pacing
------------

``in_ready`` is 1 in every cycle in which the data path is out of reset, a
tensor is in progress or new tensors are accepted (ENABLE and ``rst_reg_n``,
each synchronized into ``clk``, are 1, see Resets), and none of these holds it
at 0:

* A beat that ends a group (the last beat of the group's fourth row, or a beat
  with ``in_last`` = 1) is accepted only at an edge that leads a free slot of
  the reader's frame by two edges, as follows.
* During a long fabric stall the data path runs out of room (see Cases where
  requests meet, fabric stall).

The frame is 16 ``clk`` cycles long, and its offset counts the cycles from 0 to
15. It advances in every cycle except while the pipeline is frozen in a long
fabric stall. Cycles at offsets 0 to 3, 4 to 7 and 8 to 11 are the three slots,
and each slot reads one column pair (WIDTH/8 pairs make a group). Number the
slots from the ``clk`` reset on. If the previous group's first pair took slot s
and it had P pairs, the beat that ends the next group transfers only at the end
of a cycle two cycles before a slot s' >= s + P starts, which is a cycle at
offset 14, 2 or 6. It transfers at the first such cycle at which it is offered
and nothing else holds it, and the group's first pair then takes slot s'. The
first group after a ``clk`` reset takes the first slot it can. With d as in
Resets, the cycle that ends at edge e has offset (e - d - 4) mod 16, so the
first cycle in which a beat can transfer (ending at d+6) has offset 2. A
freeze holds the frame and shifts this count. No freeze occurs while
``out_ready`` has been 1 in every cycle since the reset.

For example, at WIDTH 16 a group is eight beats and two pairs. If group g's last
beat transferred at the end of a cycle at offset 2, its pairs take the slots at
offsets 4 and 8. Group g+1's last beat can transfer at the end of the next cycle
at offset 14, and group g+2's at offset 6 of the frame after, because its first
pair follows at offset 8.

The pipeline is frozen in every cycle after an edge after which the four SRAM
banks of the output FIFO hold all 512 words. A word enters the banks when it is
written at the end of the coding pipeline, normally one edge after the block
that completes it is packed (edge 33 after the group's last beat for a group's
first block, see the specification, Timing of one group). It leaves them when
it is read out towards the output register, one edge after its write at the
earliest. Words already read out do not count. While ``out_valid`` is 1 and
``out_ready`` is 0, they are the word offered and at most two words behind it.
In a long fabric stall they are exactly those three, so the pipeline freezes
once 515 written words are waiting to transfer.

Latency
-------

With ``out_ready`` at 1 at every edge from one at or before the group's last
beat at which ``out_valid`` is 0 until the word transfers, the word that holds
the first bit of a group's first block transfers exactly 39 ``clk`` edges
after the edge at which the group's last beat transferred. This holds for
every group at every rate, width and bit offset, and at tensor ends. The other
words follow in order, and while complete words are waiting the output sends
one per cycle.

With a source that is always valid and ``out_ready`` held at 1, the design
takes three column pairs, 12 beats, in every 16 cycles, which is one block every
16/6 cycles. The other beats of a group are accepted one per cycle, so the
input arrives in bursts of a group less one beat, and the group's last beat
waits for its slot.

Registers
=========

The registers are on ``clk_reg``. Bits not listed read 0 and are ignored on a
write.

========  =======  ==========  ========  ====  ===================================
Register  Address  Field       Bits      Type  Reset, meaning
========  =======  ==========  ========  ====  ===================================
CTRL      0        ENABLE      0         RW    0, the data path takes new tensors
CTRL      0        RATE        11:8      RW    8, code bits per value (2 to 8)
CTRL      0        WIDTH       25:16     RW    512, values per row (8 to 512,
                                                a multiple of 8)
STATUS    1        BUSY        0         RO    0, the ``clk`` side has a tensor in
                                                progress or any data left
STATUS    1        CFG_ERROR   8         W1C   0, a CTRL write was not accepted
INFO      2        LANES       3:0       RO    6, coder lanes
STALLS    3        CYCLES      31:0      RO    0, ``clk`` edges with
                                                ``out_valid`` = 1 and
                                                ``out_ready`` = 0 since the
                                                last ``rst_reg_n``, modulo 2^32
========  =======  ==========  ========  ====  ===================================

CTRL reads 0x0200_0800 after reset. Writes to STALLS are ignored. STALLS is new
in release 1.3. Releases 1.1 and 1.2 read 0 at address 3.

CTRL write rules
----------------

The RATE and WIDTH of a CTRL write are accepted when both are in range (RATE 2
to 8, WIDTH 8 to 512 and a multiple of 8) and either ENABLE was 0 before the
write or they equal the current fields. Accepted fields are stored. Fields that
are not accepted are dropped, the old fields stay, and CFG_ERROR is set. A
write with ENABLE = 0 always clears ENABLE. A write with ENABLE = 1 sets ENABLE
only when its fields are accepted.

=============  ============  ==========================  ==============================
ENABLE before  ENABLE         Fields of the write         Result
               written
=============  ============  ==========================  ==============================
0              0 or 1        in range                    fields stored, ENABLE as written
0              0 or 1        out of range                fields kept, ENABLE 0,
                                                         CFG_ERROR set
1              0             equal to the current ones   ENABLE 0
1              0             any others                  ENABLE 0, fields kept,
                                                         CFG_ERROR set
1              1             equal to the current ones   no change
1              1             any others                  fields kept, ENABLE stays 1,
                                                         CFG_ERROR set
=============  ============  ==========================  ==============================

A STATUS write with bit 8 = 1 clears CFG_ERROR. Its other bits are ignored.
CFG_ERROR is set only by CTRL writes.

Register handshake
------------------

A request is taken at a ``clk_reg`` edge at which ``reg_req`` is 1 and
``reg_ack`` is 0, unless a register-port reset refuses it (see Resets).
``reg_ack`` is 1 for exactly the one cycle after that edge, and ``reg_rdata``
holds the read data in that cycle. ``reg_rdata`` is 0 in every other cycle and
for writes, except that it can keep read data for the rest of a cycle in which
``rst_reg_n`` falls. The requester holds ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` until it samples ``reg_ack`` = 1, and then drops ``reg_req`` or
presents the next request. One access therefore takes at least two ``clk_reg``
cycles. A write takes effect at the edge at which it is taken.

Configuration timing
--------------------

Let r be the ``clk_reg`` edge at which a CTRL write is taken, and count the
``clk`` rising edges after r.

* After a write that clears ENABLE, a tensor's first beat can still be accepted
  at edges 1 to 3. At edge 4 it may or may not be accepted, because the
  synchronizer may resolve either way, and from edge 5 on it is refused. A
  tensor in progress is accepted to its end.
* After a write that sets ENABLE, ``in_ready`` is 1 from edge 6 on unless the
  input pacing holds it, and it may already be 1 at edge 5.
* A tensor is coded with the RATE and WIDTH captured at the last rising edge of
  the synchronized ENABLE before its first beat was accepted.
* STATUS.BUSY reaches the register through two ``clk_reg`` flops. A STATUS read
  taken at edge r+5 or later after a write that cleared ENABLE returns BUSY = 1
  while the ``clk`` side has a tensor in progress or any data left. Once it reads
  0 there, it stays 0 until ENABLE is set again. After ``rst_reg_n``, reads
  taken at d+2 and d+3 (d as in Resets) return BUSY = 0, and reads from d+4 on
  follow the ``clk`` side as above.

Stall count
-----------

STALLS counts the stall edges of the output stream, the ``clk`` edges at which
``out_valid`` is 1 and ``out_ready`` is 0, so that a word is offered and none
transfers. The count is modulo 2^32 and wraps after 5.05 s of continuous stall
at 850 MHz and 4.29 s at 1 GHz. The driver takes the difference of two reads
modulo 2^32, and must read at least once every 4 s to see every wrap.

The count is kept on ``clk`` and crosses to ``clk_reg`` in Gray code, so a read
returns the count as it stood a few ``clk`` edges earlier. Let r be the
``clk_reg`` edge at which a STALLS read is taken, let c be the last ``clk``
edge at or before ``clk_reg`` edge r-2, and let N(e) be the number of stall
edges up to and including ``clk`` edge e since the count restarted. From the
fourth ``clk_reg`` edge after ``rst_reg_n`` is sampled high (d+4, see below),
the read returns N(s) for one ``clk`` edge s with c-4 <= s <= c-1, and never
any other value. All edges are taken at the ports. The spread covers the two flops that
register a stall before it is counted, the synchronizer, the crossing's skew
bound and the difference between the two clocks' insertion delays.

For example, at 850 MHz a read contains every stall edge that came more than
26 ns before the edge at which the read is taken, and none that came less than
21.1 ns before it.

The count is undefined after power-up and after scan shifting until
``rst_reg_n`` has been asserted. Its resets are as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - STALLS
   * - ``rst_reg_n`` alone
     - The count is cleared, on ``clk``, at the fourth ``clk`` edge after the fall
       of ``rst_reg_n``. The minimum length of ``rst_reg_n``, 3 ``clk_reg``
       edges, is more than two ``clk_reg`` periods (more than 20 ns at 10 ns,
       and at least six ``clk`` periods at the fastest ``clk_reg``), which
       covers the clear, provided ``clk`` runs. No read is returned while the
       reset is low. With d the first
       ``clk_reg`` edge at which ``rst_reg_n`` is sampled high, a STALLS read
       taken at d+2, the first that can be taken, or at d+3 returns 0, the
       count held during the clear. The count
       restarts at the first or second ``clk`` edge after ``rst_reg_n`` rises.
       Stall edges from then on are counted, and stall edges before it are
       not. Reads from d+4 on follow the window above.
   * - ``rst_n`` alone
     - The count is kept, and no stall edge is counted while ``rst_n`` is low,
       because ``out_valid`` is 0. Reads in every ``clk_reg`` cycle before,
       during and after the reset follow the window above, and never show a
       jump. Because ``rst_n`` is asynchronous, the first ``clk`` edge after
       its fall may still be counted when a stall was in progress, whether or
       not ``out_valid`` was seen as 1 at that edge.
   * - Both together
     - As ``rst_reg_n`` alone. While ``rst_n`` is low, no stall edge is
       counted.

Resets
======

Each reset is asynchronous, active low, and must be low across at least 3
rising edges of its own clock with the clock running. Each passes two flops in
its own domain. Let d be the first edge of a domain's clock at which its reset
is sampled high. The synchronized reset acts at the third edge after the fall,
or the fourth when the first low sample is lost, and at every edge after that
up to and including d+1. A reset of minimum length whose first low sample is
lost therefore acts at d and d+1 only, when the pin is already high.

``in_ready`` and ``out_valid`` are 0 while ``rst_n`` is low and at every
``clk`` edge at which the ``clk`` domain's synchronized reset acts.
``reg_ack`` and ``reg_rdata`` are 0 while ``rst_reg_n`` is low and at every
``clk_reg`` edge at which the register port's synchronized reset acts. No port
takes a transfer while the logic behind it is in reset, with the pin high or
low.

``rst_reg_n`` also reaches the register block's flops directly, within 1 ns of
the port. No request is taken and ENABLE is cleared at every ``clk_reg`` edge
that ``rst_reg_n`` precedes low by more than 1 ns. At an edge closer than that
after the fall, either may still see the reset high. Below, r is the first
``clk_reg`` edge that ``rst_reg_n`` reaches low, the first at which ENABLE is
cleared. ``rst_reg_n`` is also synchronized into ``clk`` by two flops, and no
new tensor is accepted while that synchronizer's output is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Effect
     - First transfer after it
   * - ``rst_n`` alone
     - Every block in flight, every FIFO word and the partial word are
       discarded. A tensor cut by the reset is lost, and the next beat accepted
       starts a tensor. The registers are untouched, STALLS included, and RATE
       and WIDTH are taken from CTRL again.
     - With ENABLE at 1 and ``rst_reg_n`` high throughout, ``in_ready`` rises
       after edge d+5 and the first beat can transfer at d+6. ``out_valid``
       stays 0 until a word of a tensor accepted after the reset is due.
   * - ``rst_reg_n`` alone
     - ENABLE is cleared at r. RATE and WIDTH return to their reset values at
       the first edge at which the synchronized reset acts and before which
       ENABLE was already 0, so, as with writes, they change only at an edge
       before which ENABLE was 0. CFG_ERROR and the rest of the register state
       are reset when the synchronized reset acts, and STALLS is cleared as
       given in Stall count. The data path accepts the rest of a tensor in
       progress and then refuses new tensors. Everything already accepted is
       coded and leaves.
     - A request sampled at d+2 is taken, and none earlier. The data path sees
       ENABLE fall as after a CTRL write that clears ENABLE, taken at r, and
       the synchronizer of ``rst_reg_n`` into ``clk`` stops new tensors no
       later than that. Counting ``clk`` edges after the fall of ``rst_reg_n``
       at the port, a tensor's first beat can still be accepted at edges 1 to
       3, may or may not be at edge 4, and is refused from edge 5 on. The next
       tensor is accepted only after a CTRL write that sets ENABLE, taken at
       d+2 or later, as after any such write (Configuration timing).
   * - Both together
     - Each as above. At power-up and after scan shifting, when every flop is
       undefined, no tensor is accepted while ``rst_reg_n`` is low, nor before
       a CTRL write that sets ENABLE after the register reset, whatever state
       CTRL powered up in. ``rst_n`` can be released before or after
       ``rst_reg_n``.
     - Each as above. The first beat can transfer only after a CTRL write that
       sets ENABLE, taken at d+2 of ``rst_reg_n`` or later, and not before d+6
       of ``rst_n``.

Cases where requests meet
=========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - CTRL write while enabled
     - Fields equal to the current ones are accepted with no change. Any other
       fields are dropped and CFG_ERROR is set. ENABLE follows the written bit
       if it is 0, and stays 1 otherwise. The data path never sees a field
       change while ENABLE is 1.
   * - Writing 0 to CTRL while enabled
     - ENABLE is cleared, RATE and WIDTH keep their values, and CFG_ERROR is
       set, because 0 is not an accepted RATE. To stop without an error, write
       ENABLE = 0 with the current fields.
   * - Out-of-range RATE or WIDTH
     - The fields are dropped and CFG_ERROR is set, whatever ENABLE was. A
       write with ENABLE = 1 then leaves ENABLE as it was, and a write with
       ENABLE = 0 clears it.
   * - CFG_ERROR set and cleared in one access sequence
     - Accesses are taken one at a time, so the order is that of the accesses.
       A CTRL write that is not accepted sets CFG_ERROR, a later STATUS write of
       bit 8 clears it, and a STATUS read returns the state after every earlier
       access. Nothing on the ``clk`` side sets or clears it.
   * - Two requests in a row
     - The second is taken at the second edge after the first at the earliest,
       because no request is taken while ``reg_ack`` is 1.
   * - A tensor end inside a row or a group
     - The tensor is completed with zeros to the end of its four-row group, and
       the beat with ``in_last`` ends the group for pacing and latency. Its final
       word is padded and has ``out_last``. At RATE 7 the last block can give
       three words. The next tensor starts a new group and a new word.
   * - Fabric stall against the output release schedule
     - The 39-edge latency holds only as given in Latency. During a stall,
       words wait in order. A word that is due when the stall ends leaves at
       once, and the words behind it follow one per cycle as ``out_ready``
       permits. At RATE 8, with the source always valid and one WIDTH, a stall
       of up to 512 cycles leaves ``in_ready`` exactly as it would be without
       the stall, before, during and after it. A longer stall freezes the
       pipeline and the frame, and can hold ``in_ready`` at 0 until there is
       room again. No data is ever lost.
   * - ENABLE falls in the middle of a tensor
     - The rest of the tensor is accepted with its own RATE and WIDTH and coded
       normally. After its last beat, ``in_ready`` stays 0. BUSY stays 1 until
       the last word has transferred. A source that stops inside the tensor
       keeps BUSY at 1, because an unfinished group is not coded.
   * - ENABLE falls and rises again in the middle of a tensor
     - The tensor in progress finishes with its own RATE and WIDTH. The next
       tensor uses the fields written with the new ENABLE, and ``in_ready``
       follows the new ENABLE after the tensor ends. ENABLE stays low for at
       least two ``clk_reg`` cycles, so the ``clk`` side always sees the fall and
       the rise.
   * - CTRL write that clears ENABLE against a tensor's first beat
     - The order is free inside the one-edge window given in Configuration
       timing. A first beat accepted before the refusal starts a tensor that is
       coded with the old fields.
   * - STATUS read while BUSY changes
     - Either value can be returned. BUSY is trustworthy only as stated in
       Configuration timing.
   * - ``rst_reg_n`` during a register access
     - An access is complete when the requester samples ``reg_ack`` = 1. A
       write completed before the reset is undone by it. A request at an edge
       less than 1 ns after the fall may still be taken, but the reset undoes
       it and its ``reg_ack`` is never seen, so it is not complete. An access
       that was not complete is still held by the requester and is taken after
       the reset, at d+2 or later, exactly once. When the reset falls in the
       acknowledge cycle, the requester may or may not see ``reg_ack``. If it
       sees it the access is complete, and if not it is repeated.
   * - ``rst_n`` during a register access
     - The register port is not affected.
   * - ``rst_n`` in the middle of a tensor or of the ENABLE crossing
     - The cut tensor is lost. If ENABLE is 1, the data path takes RATE and
       WIDTH from CTRL again after the reset.
   * - ``rst_reg_n`` during the ENABLE crossing
     - ENABLE falls at r, and RATE and WIDTH hold until at least one
       ``clk_reg`` period after that. A capture of RATE and WIDTH in progress
       completes within that period, which is longer than three ``clk``
       periods, so it is never disturbed. The data path
       then sees ENABLE fall as after a CTRL write that clears ENABLE, and no
       new tensor starts (see Resets).

Modes
=====

In functional mode ``scan_en`` is 0 and ``scan_in`` is ignored. In scan shift
mode ``scan_en`` is 1 and both clocks run at 10 ns. Chain i (0 to 8) runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are clocked by ``clk`` and
chain 8 by ``clk_reg``. The chain lengths are given with the hand-off views.

The specification's port budgets cover the stream and register ports only.
For the scan ports the block takes half the period of the chain's clock on
each side, counted like the other budgets from the mean clock arrival at the
registers: in shift mode 5 ns for every scan input and output; in functional
mode, where the chains carry nothing, 588 ps for chains 0 to 7 and 5 ns for
chain 8, with a minimum of 0 on both sides.
