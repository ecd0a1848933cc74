=========================
Molonglo-FPC integration
=========================

Molonglo-FPC is a flat ASAP7 block with a die of 202.176 x 103.680 um (run
r11). It takes BF16 tensor rows on its west edge and sends
fixed-rate code words to the fabric on its east edge, and it is set up through
a small register port on its north edge. This note covers what the chip needs
to place, clock, reset, power and program the block. The port behaviour is in
the interface document and the design in the specification.

Placement and edges
===================

============  ===================================================  ==========
Edge          Ports                                                Layers
============  ===================================================  ==========
west          ``in_valid``, ``in_ready``, ``in_last``,             M4, M6
              ``in_data[127:0]``
east          ``out_valid``, ``out_ready``, ``out_last``,          M4
              ``out_data[63:0]``
north         register port, ``clk``, ``clk_reg``, ``rst_n``,      M5, M7
              ``rst_reg_n``, scan ports
============  ===================================================  ==========

The producer of the input stream abuts the west edge. The fabric router sits
across a channel from the east edge. The block uses M1 to M7 for signals and
M8 and M9 for its power grid, so the chip cannot route across it.

Clocks
======

=============  ================  ============  ============================
Clock          Functional mode   Shift mode    Notes
=============  ================  ============  ============================
``clk``        1.176 ns          10 ns         pin at the centre of the
                                               north edge
``clk_reg``    10 ns             10 ns         asynchronous to ``clk``
=============  ================  ============  ============================

The two clocks need no phase relation. The configuration crossing relies on
``clk_reg`` being slower than three ``clk`` periods, so ``clk_reg`` must never
run faster than 3.53 ns while ``clk`` runs at 1.176 ns. The block's constraints
use a setup uncertainty of 35 ps and a hold uncertainty of 8 ps on both clocks.
In shift mode ``scan_en`` is 1 and both clocks run at 10 ns.

Resets
======

``rst_n`` and ``rst_reg_n`` are asynchronous and active low, and each is
synchronized inside the block, so the chip needs no synchronizer of its own.
Each must be low across at least 3 rising edges of its own clock, and the clock
must run during the reset, because the flops reset synchronously. The two
resets are independent. At power-up both are asserted. A reset of ``clk`` alone
loses the tensor in progress and leaves the registers alone. A reset of
``clk_reg`` alone clears CTRL and lets the data path finish the tensor in
progress. The first transfers after each reset are given in the interface,
Resets.

Port budgets, loads and drivers
===============================

Each budget is the time that the outside takes of the ``clk`` or ``clk_reg``
period, as input delay and as output delay. The minimum delays are 0.

========================  ===========  ============  ======  =====================
Ports                     Clock        Budget (max)  Load    Driver assumed
========================  ===========  ============  ======  =====================
``in_*``                  ``clk``      470 ps        2 fF    BUFx2_ASAP7_75t_L
``out_*``                 ``clk``      590 ps        10 fF   BUFx2_ASAP7_75t_L
``reg_*``                 ``clk_reg``  4.5 ns        4 fF    BUFx2_ASAP7_75t_L
``scan_*`` (shift)        both         5 ns          4 fF    BUFx2_ASAP7_75t_L
``scan_*`` (functional)   ``clk``      588 ps        4 fF    BUFx2_ASAP7_75t_L
clocks and resets                                    4 fF    BUFx2_ASAP7_75t_L
========================  ===========  ============  ======  =====================

The scan budgets are the block's own, since the specification gives none. In
functional mode chain 8 keeps 5 ns against ``clk_reg``.

``in_ready`` depends combinationally on ``in_last`` within the cycle. The
producer must therefore not form ``in_last`` from ``in_ready`` in the same
cycle, or the two would make a loop. Inside the block this path gets
1,176 - 470 - 470 - 35 = 201 ps, and in run r11 it met timing at SS. A timing
model of the block must carry it as a combinational arc.

Register driver sequences
=========================

CTRL holds ENABLE in bit 0, RATE in bits 11:8 and WIDTH in bits 25:16. A CTRL
write can change RATE and WIDTH only while ENABLE is 0, which is why a change
takes two writes.

To start, after both resets:

#. Write CTRL with the fields and ENABLE = 1, for example 0x0040_0401 for
   WIDTH 64 and RATE 4.
#. Read STATUS. CFG_ERROR (bit 8) must be 0, or the fields were out of range
   and ENABLE is still 0.
#. Let the producer send tensors. ``in_ready`` rises within six ``clk`` edges of
   the write.

To change RATE or WIDTH between tensors:

#. Hold the producer at a tensor boundary.
#. Write CTRL with ENABLE = 0 and the current fields (0x0040_0400 in the
   example). Writing 0, or new fields, while enabled would set CFG_ERROR.
#. Write CTRL with the new fields and ENABLE = 1.
#. Let the producer go on.

The tensors already accepted keep their own RATE and WIDTH, so there is no need
to wait for the pipeline to drain. A producer that is not held may start one
more tensor with the old fields before the change reaches the data path.

To stop:

#. Write CTRL with ENABLE = 0 and the current fields.
#. Let the producer finish its tensor. The block accepts the rest of a tensor
   in progress and then holds ``in_ready`` at 0.
#. Read STATUS until BUSY (bit 0) reads 0, and ignore the first read after the
   write, which can still show the state from before the write. The fabric
   must keep taking words, because BUSY stays 1 until the last word has left.

CFG_ERROR is sticky and is cleared by writing 0x0000_0100 to STATUS.

Power
=====

The supply pins are VDD and VSS straps on M9, running north to south across the
full height of the block. The chip's grid connects to them on M9 along their
length. The block's static IR drop is held to 3% of the supply on each rail,
measured from its M9 pins. The chip's own drop down to those pins adds to it
and must be held within the chip's share of the budget.

The drop analysis counts 4 mW for each of the two staging SRAMs and 2 mW for
each of the four FIFO banks, with the logic's power from the workload run. The
kit's SRAM models are abstract and typical-only, so these powers are
estimates.

Scan
====

There are nine chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are on
``clk`` and hold 1,029 flops each, and chain 8 is on ``clk_reg`` and holds 30
(run r11). Every scan flop stores SI inverted at QN, so a bit leaves a chain
inverted once for each flop it passed. The chain order is written with the
final database (``scan_chains.json``). In functional mode ``scan_en`` must be
tied or driven to 0. The clock gates open while ``scan_en`` is 1.

Views handed over
=================

``make views`` gathers these views from the final database in
``build/flow/views``.

======================  ====================================================
View                    Contents
======================  ====================================================
GDS                     the block's layout. The kit's SRAM macros have no
                        layout, so their cells are empty
LEF                     outline, pins, supply straps on M9, obstructions
Liberty                 timing model of the block at the slow and fast
                        corners, each written alone, with the ``in_last`` to
                        ``in_ready`` arc. The inputs are taken as ideal, so
                        the chip times its own drivers
netlist                 final Verilog netlist with the scan chains
SPEF                    parasitics extracted from the routed block
SDC                     constraints of the functional and shift modes
======================  ====================================================

Every timing figure that rests on the SRAM macros is an estimate, because the
kit gives them one typical timing view, which the flow derates by 10%.
