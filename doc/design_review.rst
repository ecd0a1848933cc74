==========================
Molonglo-FPC design review
==========================

Before any RTL was written, the plan was checked against the requirements by
working concrete cases through it: a tensor at a time, a block at a time, and
the floorplan and power grid by their sizes. Each fault below comes with the
case that shows it. The fixes are part of the specification, and every fault
is covered by a testbench run (named by its plusarg) or by a flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A five-row tensor at WIDTH 512 followed by another tensor at full rate.
       The fifth row goes into the second SRAM while the first group is still
       being read from the first until edge 257, and the next tensor's first
       group is written into the first SRAM from edge 66. Old words are
       overwritten before they are read, and the short group waits about 190
       cycles. A change from WIDTH 512 to 8 does the same.
     - serious
     - Each staging SRAM belongs to the writer or the reader and goes back to
       the writer only after its last read. A group's last beat is accepted
       only when the reader can start that group at the next edge.
     - +test=config, and the latency figures of +test=workload
   * - R2
     - A lane loaded at edge 13 runs its planes at 14 to 29 and could take the
       next block only at 30. A 17-cycle lane period gives 2.125 cycles per
       block with eight lanes, 6% short of the required rate.
     - serious
     - The lane loads its next block at the edge of its sixteenth plane update,
       with the first plane prepared from the block bus register.
     - cycles per block in +test=workload, against 16 cycles per block per lane
   * - R3
     - RATE 3, WIDTH 8. Groups are 96 bits and start at bit 0 and bit 32 in
       turn. At bit 0 the first word also needs the second block, two cycles
       later, so the latency alternates by 2. RATE 2 always needs the second
       block, and at RATE 7 a tensor end gives three words that can delay the
       next tensor. The timing table also missed the plane preparation and the
       code write.
     - serious
     - The table was redone with the first word at edge 39, and the release of
       each group's first word is set by the worst case over rates, offsets and
       tensor ends. The specification works it out for every rate.
     - +test=rates, +test=narrow, and the latency spread of +test=workload
   * - R4
     - Tensor A at RATE 8, WIDTH 512. ENABLE is cleared and set again with
       RATE 2, WIDTH 8 while A is still coded. B's first beat reloads the only
       working copy, and A's last 128 blocks get 32-bit budgets and the wrong
       read count.
     - serious
     - RATE, WIDTH and the tensor-end mark are stored with every staged group
       and travel with every block to the lane and the packer.
     - +test=config, compared bit for bit with the model
   * - R5
     - At full rate column pair c is read at 2+4c to 5+4c. The reads of pair
       c+1 overwrite rows 0 and 1 of the assembly buffer at 7+4c and 8+4c,
       before the second block of pair c leaves at 8+4c.
     - serious
     - The second block of each pair is copied into its own 256-bit register
       when the first block leaves.
     - +test=workload at WIDTH 512 with back-to-back reads
   * - R6
     - M6 and M8 both run east to west, so M5 and M6 straps and an M8 and M9
       mesh never cross between M6 and M8. The M9 supply pins would not reach
       the cells.
     - serious
     - Sparse M7 straps join M6 to M8 at the kit's via cut pitches, and the
       M7 tracks they take are counted in the routing budget.
     - the unconnected-supply check of the CI flow, and the grid and IR drop
       checks of sign-off
   * - R7
     - At RATE 8 the output takes one word per cycle. With FIFO places reserved
       when a block issues, about 30 words in flight cut the usable FIFO to
       about 480 words, and at WIDTH 8 ``in_ready`` fell about 485 cycles into a
       512-cycle stall.
     - serious
     - The FIFO fills completely before anything stops. Only then does the
       pipeline freeze through its clock gates, so the blocks in flight add to
       the buffering.
     - +test=stall
   * - M1
     - The core at 54% is about 88.9 um tall, against 84 um of staging SRAM plus
       halos. A cell area 4% below the estimate would not fit the SRAMs upright.
     - minor
     - The staging SRAMs stand flush with the south core edge, which needs a core
       of 86 um. Below that they lie along the north and south edges, after a
       trial of pin access and the macro grid.
     - first floorplan run
   * - M2
     - The packer column was 5 um wide and about 83% full before the clock tree
       and repair. The FIFO column left 0.28 um to the east edge and a 4 um
       channel.
     - minor
     - The packer column is 10 um wide and the FIFO column 28 um, with an 11 um
       channel and the output register in the gap between the banks.
     - first placement run
   * - M3
     - The input pins were to cross SRAM A on M5 and M6, but M5 runs north to
       south and the macros block M1 to M4, the kit's default pin layer.
     - minor
     - East and west pins are on M4 clear of the macros and on M6 where they
       cross one.
     - floorplan and pin check in CI
   * - M4
     - A gated flop sees the synchronous reset only while its gate is open, so a
       valid bit behind a closed gate could stay set through a ``clk`` reset.
     - minor
     - Valid and control flops are not gated, and every gate's enable is forced
       on during reset.
     - four-state reset simulation, +test=resets

A second pass over the fixed plan, made while the specification was written,
found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A freeze starts right after a group's last read. The SRAM goes back to
       the writer, whose next beat overwrites the SRAM output while the last
       read data has not been captured.
     - serious
     - An SRAM goes back to the writer only after its last read data is
       captured. The waiting beat is held in the input register.
     - +test=freeze
   * - S2
     - Each word was timed from the block that holds its first bit. When a
       group starts inside a word, the group's first whole word is timed from
       its second block, and the latency varies.
     - serious
     - Only the word that holds a group's first bit is timed, from the group's
       first block. Other words leave in order as soon as they are complete.
     - +test=rates, +test=narrow
   * - S3
     - Writing 0 to CTRL while enabled matched two rules that disagreed, one
       keeping ENABLE and one clearing it.
     - minor
     - A write with ENABLE = 0 always clears ENABLE. Fields that are not
       accepted are dropped and set CFG_ERROR.
     - +test=registers
   * - S4
     - With 512 FIFO words, ``in_ready`` fell about 509 to 511 cycles into a
       512-cycle stall at RATE 8, WIDTH 8, because words also wait in the FIFO
       in normal flow.
     - serious
     - The FIFO gets 11 words of register storage beside its 512 SRAM words,
       and the stall rises only when the SRAMs hold all 512. A 512-cycle stall
       never raises it, and ``in_ready`` first falls at stall edge 515 at
       WIDTH 8 in a longer stall.
     - +test=stall
