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

Six lanes
---------

The change from eight lanes to six, with the 16-cycle frame of the
specification (Frame), was reviewed twice: once against the plan, by working
the eight-lane rules through a six-lane frame, and once more on the changed
specification and interface alone. The first review gave F1 to F5, the
second F6 to F14, and F15 came up while the testbench was written. S4 above
no longer applies in its old form, because at six lanes a 512-cycle stall adds
only 384 words, and the FIFO's queue is now two words.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - WIDTH 512 in a steady stream. The eight-lane rule accepts the next
       group's last beat at T' + 256, when the reader is at about pair 48 of
       64, and the next group's first read waits until about T' + 342. The
       latency becomes 123.
     - serious
     - A group's last beat transfers only two cycles before a free slot of the
       frame, at the first such cycle at which it is offered. The rule is
       stated with slot numbers and the reset phase, in the specification
       (Line stager) and the interface (Input pacing).
     - the slot check of every run, +test=pacing, +test=workload
   * - F2
     - RATE 8, a stall of about 680 cycles that freezes the pipeline over the
       idle offsets 12 to 14. Lane 0, loaded at 11 and held three edges,
       finishes at 30, but a frame that ran on would load it again at 27,
       after 13 planes.
     - serious
     - The frame counter holds with the lane pointer in a freeze.
     - +test=freeze, with the freeze starting at each of the 16 offsets
   * - F3
     - RATE 3, WIDTH 16, a group whose first pair falls in the frame's last
       slot. Word 1 ends in block 2, which is read in the next frame and is
       in the FIFO only at T + 42. Timing every word from the block that holds
       its first bit would send it at T + 39.
     - serious
     - The rule of the eight-lane design stays. Only the word that holds a
       group's first bit is timed, and every later word leaves when complete.
     - +test=pacing, RATE 3 at WIDTH 16 with groups starting in every slot
   * - F4
     - A one-beat tensor offered in the first cycle after a ``clk`` reset,
       with the frame at offset 0 two edges after the reset ends. The beat
       transfers two edges late.
     - minor
     - The frame resets to offset 14, so the first cycle that can take a beat
       has offset 2.
     - +test=pacing, one-beat tensor after a reset
   * - F5
     - A frame that restarts at every group leaves slots empty at each
       boundary, about 3% at WIDTH 512 and two thirds of the rate at WIDTH 8.
     - serious
     - The frame's phase runs on across groups, tensors and WIDTH changes.
     - ``FIGURE lane_cycles_per_block`` in +test=workload (WIDTH 512) and
       ``FIGURE lane_cycles_per_block_width8`` in +test=pacing
   * - F6
     - RATE 8, WIDTH 8, ``out_ready`` alternating 1 and 0. Words arrive at
       0.75 per cycle and leave at 0.5, so the FIFO freezes after about 2,000
       cycles, although no single stall is longer than a cycle. The slot rule
       and the 39-edge latency then cannot be checked at the ports without
       knowing when a freeze happened.
     - serious
     - The specification states when ``stall`` rises and falls (the four
       SRAM banks hold all 512 words, which in a long stall is 515 words
       waiting), and that no freeze occurs while ``out_ready`` has been 1
       since the reset. The testbench checks the slot
       rule only then.
     - the slot check of every run, +test=random
   * - F7
     - The specification still gave eight-lane figures: per-lane slacks of
       eight lanes, 2.000 cycles per block, the 2 x 4 lane array, stall fall
       edges 515 and 619 and the 519-word count.
     - serious
     - Every figure was replaced by one of the six-lane runs, each naming its
       run.
     - the runs record, r10 and later
   * - F8
     - WIDTH 8, RATE 8. The previous group's last word enters the output
       register at T + 37, not T + 35 as the latency derivation said.
     - minor
     - The derivation now works this case and shows that T + 38 is enough.
     - +test=workload, +test=rates (WIDTH 8, RATE 8)
   * - F9
     - Two 512-cycle stalls 16 cycles apart at RATE 8 freeze the pipeline
       about 170 cycles into the second.
     - minor
     - The 512-cycle promise is stated for a stall that starts from normal
       flow, with the drain rate after it.
     - +test=stall
   * - F10
     - The frame phase after a reset was given only by an internal event.
     - minor
     - The interface gives the offset of the cycle ending at edge e as
       (e - d - 4) mod 16, with d from Resets, and the first group after a
       reset takes the first slot it can.
     - +test=pacing, +test=resets
   * - F11
     - A freeze that starts at the edge after a group's last beat, with the
       frame at offset 15, 3 or 7. The text did not say where the group waits.
     - minor
     - The beat waits in the input register, and the reader takes the group
       over at the first edge after the freeze. At six lanes the case cannot
       arise, because words reach the FIFO only at offsets 0, 2, 4, 6, 8 and
       10, so a freeze begins only at one of those.
     - +test=freeze, which checks that no group's last beat transfers in a
       freeze
   * - F12
     - Read strictly, the SRAM went back to the writer only after the last
       read's data was captured, which would block the write at the same edge
       that a steady WIDTH 8 stream needs.
     - minor
     - The hand-back is stated edge by edge.
     - ``FIGURE lane_cycles_per_block_width8``
   * - F13
     - ``in_ready`` depends on ``in_last``, which has no required value while
       ``in_valid`` is 0.
     - minor
     - The interface says that ``in_ready`` has no meaning then.
     - no test needed
   * - F14
     - After a ``clk_reg`` reset the interface referred to configuration timing
       without an edge r.
     - minor
     - r is the first ``clk_reg`` edge at which the synchronized reset acts.
     - +test=resets
   * - F15
     - Found while writing the testbench. The stager has a branch that
       accepts a group's last beat while the reader is frozen at offset 3, 7
       or 15. At six lanes no freeze starts there, so the branch is never
       taken, but if it were, it would break the rule that a last beat is not
       accepted in a freeze.
     - minor
     - Open. The RTL is frozen and the branch cannot be reached at six lanes.
       LANES 7 and 8 are only linted, not verified, and would need this
       looked at first.
     - not reachable at six lanes; +test=freeze checks the rule

Release 1.1
-----------

The plan of release 1.1 (scan order from the clock tree, the kit's hold
cells, standalone hand-off SDCs and timing models that are not optimistic)
was reviewed before any of it was built. The review found five faults, and
the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A single release run. Standard-cell area and the timing models move by
       more than the 2% that the record check allows against the figures of
       release 1.0, and the committed views name their run, so the record
       and rebuilt checks would fail.
     - serious
     - Two passes. The release content is built once, its views are
       committed and its figures recorded with ``--record``, and then one
       ``make signoff`` of a clean checkout of that commit is followed by
       ``--release`` on the same build.
     - run r17 (views and record) and run r18 (release run), records
       ``r17_hold.rst`` and ``r18_release.rst``
   * - H2
     - A one-sided model check. It passes a model that is uselessly
       pessimistic (the ``in_last`` to ``in_ready`` arc 70 ps high) and lets
       every hold arc be 2 ps optimistic.
     - serious
     - A two-sided band against flat derated timing, with the table-lookup
       error on the pessimistic side, and three bad inputs: a hold arc 20 ps
       optimistic, a setup arc 20 ps pessimistic and an FF model with the SS
       clock-to-output.
     - ``make views-check`` and ``make views-check-bad``
   * - H3
     - Comparing worst slack, endpoint count and worst path between the view
       SDC and the flow's SDC cannot see a wrong budget on a port that is on
       no worst path.
     - serious
     - Every port's delay, clock, reference pin and slack, rise and fall, min
       and max, in both modes at SS and FF, and the exceptions, are compared.
       A budget 10 ps off on a port off every worst path and a changed
       ``-min`` must fail.
     - ``make views-check`` and ``make views-check-bad``
   * - H4
     - The reference pin of the port budgets depends on the corners that a
       session loads, and in shift mode on the flops that are timed. A mean
       over the free flops alone would be 314.1 ps at SS, against about
       299.6 ps over all flops (run r16).
     - serious
     - No single pin serves: in functional mode each corner picks another
       pin, and in shift no register lies within 1 ps of the mean at TT and
       FF (2.5 and 2.3 ps in run r18). So each mode and corner gets an SDC
       of its own with the pin that sign-off's helper picks in that session,
       its offset from the mean in the header, and the views check proves
       that the pin, every port delay and every slack equal sign-off's.
     - ``make views`` and ``make views-check``, headers of the view SDCs
   * - H5
     - Sign-off has no hold-cell figure, and a target that is listed as
       pending makes ``--release`` impossible.
     - minor
     - The hold-cell bounds are held by ``make hold-buffers``, which fails
       when either is missed. The area and power goals were committed before
       the first attempt. A release with a missed target of its own would end
       ``SIGNOFF OPEN`` and say so.
     - ``make hold-buffers``, ``[[goal]]`` entries ``cell_area_um2`` and
       ``power_mw``

Release 1.2
-----------

The plan of release 1.2, a 1 GHz speed grade of the same block in the same
slot, was reviewed before any of it was built. The review found four faults,
and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.1's tree clocks the port registers up to 53.5 ps after the
       mean arrival of all registers at SS, against the 1 GHz grade's bound
       of 50 ps (5% of the period). The ``out_*`` registers arrive up to
       349.6 ps against a mean of about 302 ps.
     - serious
     - A tree balanced for the port registers: in the clock-tree stage of
       the 1 GHz grade, buffers come out of the delay chain that the tree
       builder puts ahead of the ungated flops, for as long as the worst port
       register comes nearer the mean, and a port register still over
       35 ps late moves to a nearer leaf of its own clock domain. Measured
       at the trial and at every closure run.
     - sign-off's clocks check (port skew at SS, TT and FF),
       ``make final-checks`` (port-register skew within 50 ps),
       ``make clock-insertion``
   * - G2
     - An outline worked out from the synthesized area moves by one column
       (0.432 um) for 2 um2 more of cells, which takes the die to 21,006 um2,
       outside the die-area goal, and moves every east pin, which breaks the
       drop-in.
     - serious
     - The outline is frozen in the floorplan script for both grades, and
       one synthesis with the 850 MHz constraints serves both, so that the
       1 GHz grade starts at the same utilization and gains its time after
       the floorplan.
     - ``make check-floorplan`` (utilization within 0.5% of 54%), the
       ``die_area_um2`` goal, the 850 MHz grade's abstract as a rebuilt item
       of the 1 GHz grade
   * - G3
     - The 850 MHz configuration's rebuilt items match ``views/molonglo_*``
       and would catch the 1 GHz grade's views beside them, and a shared
       change re-opens that grade's sign-off, which has 0.37 mW of power
       headroom.
     - serious
     - A views folder of the 1 GHz grade's own (``views/1ghz``). Shared
       changes keep the 850 MHz grade's stages as they were: its settings
       are the defaults of every grade setting, so its floorplan is
       byte-identical to release 1.1's, and its sign-off is run again on
       main with its goals.
     - both grades' rebuilt checks and sign-off
   * - G4
     - An SLVT flop launches 3.4 to 4.6 ps sooner at FF, more than the 3 ps
       that hold keeps above its target.
     - minor
     - Flops stay LVT: the flow's don't-use list bars every ``SDF*`` and
       ``ICG*`` master from repair, so the repair's Vt swaps reach only the
       logic, and no path of the trial called for an SLVT flop (all 8,262
       flops LVT at the trial's clock tree, run r19).
     - hold in both modes at SS and FF (sign-off), ``make hold-buffers``,
       ``make final-checks`` (SLVT share)

Release 1.3
-----------

The plan of release 1.3, the STALLS register added as a functional ECO on
both grades' signed-off databases, was reviewed before its RTL was written,
against the requirements, the interface, the RTL of the register block and
the crossings, the SDCs, the sign-off configurations and the release's ECO
stage. The plan's own figures held (the wrap at 850 MHz after 5.05 s, the
``out_ready`` windows of 551 and 465 ps, a 32-bit increment inside 1,000 ps,
a few tens of uW with the gate shut in the workload, and the released bench's
address-3 reads coming before any stall). The review found eight faults, and
the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the count at 1,000 and ``clk`` not reset, ``rst_reg_n`` alone
       for 3 cycles resets the ``clk_reg`` samples, and a read at the first
       edge after it returns 0, a count that the ``clk`` side never held. The
       driver computes 0 - 1,000 modulo 2^32 stall cycles.
     - serious
     - The count is cleared by the register-port reset (E2), so 0 after it
       is a count that was held. The interface gives the read in the first
       cycle after ``rst_reg_n`` (Stall count).
     - bench: the ``reg_reset`` and ``first_read`` cases (``+stalls=``
       lists of the ``config`` and ``registers`` runs), ``rst_reg_n`` alone
       in mid-stall and a read at d+2
   * - E2
     - A ``clk`` reset of 3 cycles moves the Gray copy from G(5) = 111 to
       000 in one edge, shorter than a ``clk_reg`` cycle, so a sample can
       read 100 (7), a count never held. Even with a clean crossing, a read
       of 10,000, a ``clk`` reset and 200 stalls give a difference of
       4,294,957,496 cycles, and the driver cannot see the reset.
     - serious
     - The count is cleared by ``rst_reg_n`` synchronized into ``clk``, not
       by ``rst_n``. A ``clk`` reset alone leaves the count and its Gray copy
       as they are.
     - bench: ``rst_n`` alone in mid-stall with a read in every
       ``clk_reg`` cycle around it, and both resets together
   * - E3
     - The counter's gate opens only on the registered stall condition,
       which is 0 at every edge while ``rst_n`` holds ``out_valid`` at 0. The
       clear never reaches the gated flops, so the count keeps 1,000 after a
       reset and is random after power-up.
     - serious
     - The gate's enable is the counted stall or the synchronized clear.
     - bench and gate-level runs from a random start state, ``make ECO=1
       xcheck``
   * - E4
     - An ICGx1 into 32 scan flops with no tree gives about 60.9 ps of
       output transition at TT before any wire (32 x 0.4915 fF), against
       sign-off's 60 ps clock-pin slew limit. The stall flop is a new port
       register where the 850 MHz grade has 5.3 ps of skew left, and the
       ``clk_reg`` tree grows from about 30 to 112 sinks.
     - serious
     - Four gates of 16 flops each. The ECO's clock step puts the new
       ``clk`` sinks on the ungated leaf that clocks them nearest the mean
       arrival, rebuilds the ``clk_reg`` tree for all its sinks, and reports
       clock-pin slew and port-register skew after each step.
     - sign-off's clocks and electrical checks, ``make ECO=1 final-checks``
       (port-register skew), ``make ECO=1 clock-insertion``
   * - E5
     - The plan reroutes only the changed nets, but the release's ECO stage
       destroys every signal wire because keeping them gave over 600,000
       violations. A full route with repair of the changed nets alone leaves
       the 1 GHz grade's FF hold paths at about +0.7 ps (released +7.7 ps)
       against +6 ps.
     - serious
     - The held-wire route of the changed nets is tried first and its
       outcome recorded. If it is not clean, the block is routed again and
       every net is repaired against the grade's targets on extracted
       parasitics.
     - hold at SS and FF in both modes in each ECO configuration's sign-off,
       the route attempt's record
   * - E6
     - The wrap time is given at 850 MHz only (5.05 s). At 1 GHz it is
       4.29 s, so a driver that polls every 5 s misses a wrap there.
     - minor
     - Both figures in the plan and the interface, and a read at least every
       4 s.
     - interface, Stall count
   * - E7
     - 130 flops is low. The released read register has 14 flops, because
       synthesis swept 18 constant bits that the configuration allows as
       constant outputs. STALLS uses all 32 bits, so about 147 flops.
     - minor
     - Recounted at the patch's synthesis. The swept gates and tie cells go
       under the frozen table's exceptions, and the constant-output
       allowance is dropped in the ECO configurations.
     - the ECO configurations' structure and frozen checks
   * - E8
     - The crossing's SDC bound names cells that the release lacks. Put into
       the released SDCs, it matches nothing there and fails the release's
       own constraint check.
     - minor
     - An SDC of the crossing's bounds for each grade and mode, read after
       the released one in the ECO configurations. The released SDCs are
       unchanged.
     - CI's constraint check on both releases (``make ci-flow``), the ECO
       configurations' timing and exceptions checks

Release 1.4
-----------

Releases 1.1, 1.2 and 1.3 were reviewed at their reset and configuration
boundaries against the interface, the specification and the requirements'
rule that no port takes a transfer while the logic behind it is in reset.
The review found four faults in the RTL and three checks that were weaker
than the documents claimed. Release 1.4 repairs each as a second patch of
the ECO on both grades.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A CTRL write that sets ENABLE is held from before a fall of
       ``rst_reg_n``. With ``rst_reg_n`` low at the next ``clk_reg`` edge
       the write is taken, the ``clk`` side sees ENABLE rise and accepts a
       held first beat before the synchronized reset clears CTRL, and the
       write is taken a second time at d+2.
     - serious
     - ``rst_reg_n`` blocks the take of a request and clears ENABLE at every
       edge that it reaches low, with a 1 ns bound in the ECO's SDCs.
     - bench ``+test=reset_repairs +case=held_write``
   * - G2
     - A minimum-length reset whose first low sample is lost acts at d and
       d+1 only, when the pin is high again. ``in_ready``, ``out_valid`` and
       ``reg_ack`` were gated with the pin alone, so a beat transferred at d
       and was dropped, and a held CTRL write was acknowledged at the edge at
       which the reset cleared it.
     - serious
     - Each port is gated with its domain's synchronized reset as well as
       with the pin.
     - internal bench ``+case=lost_sample_clk`` and ``lost_sample_reg``
       (``make eco-repairs-check``)
   * - G3
     - ``rst_reg_n`` and ``rst_n`` overlap so that the register reset acts
       between the ENABLE synchronizer's last sample of 1 and the capture.
       The pending copy took RATE 8 and WIDTH 512, and the tensor was coded
       with them.
     - serious
     - RATE and WIDTH are reset only at an edge before which ENABLE was
       already 0, so a reset, like a write, changes them only a ``clk_reg``
       period after ENABLE falls.
     - bench ``+case=overlap`` (52 offsets of the two resets)
   * - G4
     - At power-up CTRL is undefined until the register reset acts. With
       ``rst_n`` released first and ENABLE powered up at 1, a first beat was
       accepted while ``rst_reg_n`` was low and coded with undefined fields.
     - serious
     - ``cfg_cross`` accepts no new tensor while ``rst_reg_n``, synchronized
       into ``clk``, is asserted, and ENABLE is cleared while ``rst_reg_n``
       is low.
     - ``make ECO=1 xcheck`` (both release orders), bench ``+case=power_up``
       with every flop powered up at 1
   * - G5
     - ``rst_reg_n`` gates all 32 ``reg_rdata`` bits, but the SDCs bounded
       it to ``reg_ack`` only, so those paths were untimed.
     - minor
     - The bound covers ``reg_ack`` and every ``reg_rdata`` bit in both modes
       and grades.
     - sign-off's timing, ``make ci-flow``
   * - G6
     - CI's constraint check passed an input without input delay as soon as
       one path from it was bounded.
     - minor
     - Every endpoint in the input's fanout must be reached by a bounded
       path.
     - ``make ci-flow-bad`` (an SDC without the ``reg_rdata`` bound)
   * - G7
     - The crossing waiver of RATE and WIDTH gave "cannot change while
       ENABLE is 1", which the register reset broke (G3).
     - minor
     - The waiver and the SDC give the premise that G3's repair makes true.
     - the ECO configurations' crossings check

Each case of ``+test=reset_repairs`` and the four-state check with ``rst_n``
released first fail on the RTL before the repair, which ``make
eco-repairs-check`` runs in CI.
