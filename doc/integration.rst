=========================
Molonglo-FPC integration
=========================

Molonglo-FPC is a flat ASAP7 block with a die of 202.176 x 103.680 um (run
r18, kept by every later release). It takes BF16 tensor rows on its west edge
and sends fixed-rate code words to the fabric on its east edge, and it is set
up through a small register port on its north edge. This note covers what the
chip needs to place, clock, reset, power and program the block. The port
behaviour is in the interface document and the design in the specification.

The block comes in two speed grades, 850 MHz and 1 GHz, both at release
1.4, which fit one slot. A chip takes release 1.4: releases 1.1 and 1.2 are
superseded and not for new chips (Molonglo-FPC README, Status). The sections
below give the 850 MHz grade. Figures that name runs r18 to r22 are those of
the release databases from which release 1.4 starts and which it keeps;
Speed grades gives what differs at 1 GHz, and Release 1.4 figures what the
release changes.

Placement and edges
===================

============  ===================================================  ==========
Edge          Ports                                                Layers
============  ===================================================  ==========
west          ``in_valid``, ``in_ready``, ``in_last``,             M4, M6
              ``in_data[127:0]``
east          ``out_valid``, ``out_ready``, ``out_last``,          M4
              ``out_data[63:0]``
north         register port, ``clk``, ``clk_reg``, ``rst_n``,      M5
              ``rst_reg_n``, scan ports
============  ===================================================  ==========

The producer of the input stream abuts the west edge. The fabric router sits
across a channel from the east edge. The block uses M1 to M7 for signals and
M8 and M9 for its power grid, so the chip cannot route across it. The abstract
obstructs the whole outline on M1 to M8 and leaves M9 to the supply straps.

A chip with sixteen instances places them in rows with the west edge of each
against its producer, and keeps a routing channel east of each for the fabric.
The north edge carries the clocks, resets, register port and scan ports, so a
row of instances needs a channel to the north as well. Mirrored copies keep
their pins on the same layers but swap the pin order along the edge, so the
abstract must be read with the orientation that the chip gives each copy.

Clocks
======

=============  ================  ============  ============================
Clock          Functional mode   Shift mode    Notes
=============  ================  ============  ============================
``clk``        1.176 ns          10 ns         pin at the centre of the
                                               north edge
``clk_reg``    10 ns             10 ns         asynchronous to ``clk``
=============  ================  ============  ============================

The insertion delay from each clock pin to the block's registers and SRAMs
is measured on the final database with its extracted parasitics by ``make
clock-insertion``, one corner per session. The figures are the rising-edge
arrival midway between early and late, in ps (run r18). The chip balances
its own tree to the mean of each clock, and the spread inside the block is
already in the block's own timing.

===========  ======================  =====================  =====================
Clock        Sinks                   SS min / mean / max    FF min / mean / max
===========  ======================  =====================  =====================
``clk``      1,019 free flops        293.7 / 317.8 / 355.9  165.7 / 182.5 / 213.6
``clk``      7,213 gated flops       264.7 / 300.2 / 322.0  151.6 / 176.5 / 190.6
``clk``      10 SRAM clock pins      260.9 / 293.2 / 309.8  151.3 / 176.3 / 190.7
``clk``      164 ``in_*`` registers  293.7 / 297.2 / 339.1  165.7 / 170.1 / 200.2
``clk``      70 ``out_*`` registers  294.9 / 299.9 / 349.6  171.3 / 175.1 / 208.3
``clk_reg``  30 flops                52.4 / 52.8 / 53.3     30.8 / 31.2 / 31.7
===========  ======================  =====================  =====================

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
resets are independent. At power-up both are asserted. Either can be
released first, because no tensor is accepted while
``rst_reg_n`` is low, nor before the driver sets ENABLE after it, whatever
state the flops powered up in. A reset of ``clk`` alone loses the tensor in
progress and leaves the registers alone. A reset of ``clk_reg`` alone clears
ENABLE by the first ``clk_reg`` edge that it precedes low by more than 1 ns,
and the rest of CTRL a few edges later. The data path finishes the tensor in
progress and then refuses new tensors until the driver sets ENABLE again. A
register access that the driver holds across the reset is taken once, after
it. The first transfers after each reset are given in the interface, Resets.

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
1,176 - 470 - 470 - 35 = 201 ps, and in run r18 it keeps +64.0 ps at SS. A timing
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
#. Read STATUS until BUSY (bit 0) reads 0, and ignore the reads taken before
   the fifth ``clk_reg`` edge after the write (the first two when reads follow
   each other), which can still show the state from before the write. The
   fabric must keep taking words, because BUSY stays 1 until the last word has
   left.

CFG_ERROR is sticky and is cleared by writing 0x0000_0100 to STATUS.

Back-pressure count
-------------------

STALLS (address 3) counts the ``clk`` edges at which the instance offered a
word and the fabric did not take it (``out_valid`` = 1, ``out_ready`` = 0).
It is read-only.
The fabric team uses it to see how much back-pressure each of the sixteen
instances gets:

#. Read STALLS at the start of a measurement, for example 0x0000_1F40.
#. Read it again at the end, at most 4 s later, for example 0x0001_2C40.
#. The stall cycles in between are the difference modulo 2^32, here 68,864,
   which is 81.0 us of stall at 850 MHz. Divided by the elapsed ``clk``
   cycles, it gives the share of time that the instance was held up.

The count wraps after 5.05 s of continuous stall at 850 MHz and 4.29 s at
1 GHz, so reads that are 4 s apart or less never miss a wrap. A read gives the
count as it stood about 21 to 26 ns earlier (interface, Stall count).

Only ``rst_reg_n`` clears the count. After a register-port reset the driver
reprograms CTRL anyway, and it knows then that STALLS starts again from 0 (the
first read after the reset returns 0). A ``clk`` reset alone, which the driver
cannot see, leaves the count as it is, and no stall is counted while it
holds ``out_valid`` at 0, so differences stay right across it. The count is
undefined after power-up and after scan test until ``rst_reg_n`` has been
asserted with ``clk`` running.

Power
=====

The supply pins are VDD and VSS straps on M9, 1.6 um wide and running north
to south over the core (y = 2.151 to 101.529 um). There are 18 VDD straps at
x = 5.96 + 10.8k um and 19 VSS straps at x = 3.36 + 10.8k um, each the strap's
west edge. The chip's grid joins them on M9, along their length or with its
own M9 over them, and must not use M8 over the block, where the block has its
own east-west straps. Inside the block M9 reaches M8, M7 and the M5 and M6
straps that feed the rows and the SRAM pins.

The block's static IR drop is held to 3% of the supply on each rail. The
analysis takes every M9 strap as an ideal source along its whole length, so
the figure is the block's own drop from its pins. In run r18 it is 1.51% on
VDD and 1.27% on VSS, with 57.8 mW in the workload run at TT. The chip's drop
down to those straps adds to it, and with bumps far from the straps it can be
the larger part, because M9 is thin. The chip must hold its own share so that
the sum stays within its budget.

The drop analysis counts 4 mW for each of the two staging SRAMs and 2 mW for
each of the four FIFO banks, with the logic's power from the workload run. The
kit's SRAM models are abstract and typical-only, so these powers are
estimates.

==============================  ==================  =====================
Power at TT, workload run       One instance        Sixteen instances
==============================  ==================  =====================
total                           57.8 mW             924 mW
SRAM macros (estimate)          39.7 mW             635 mW
clock network                   5.2 mW              83 mW
leakage                         0.9 mW              14 mW
==============================  ==================  =====================

The workload is the bench's full-rate run, so an instance that idles draws
far less, mostly leakage and the free clock branches. Leakage at SS is
several times that at TT.

Scan
====

There are nine chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 on
``clk`` and chain 8 on ``clk_reg``. Chain 8 holds 113 flops and chains 0 to 7
hold 1,029 each, except one of 1,096: chain 2 in the 850 MHz grade and chain 4
in the 1 GHz grade (runs r31 and r32). The chains of the release databases
follow the clock tree: the flops on one clock leaf are neighbours in a chain,
so 7,633 of the 8,253 links between flops join two flops on one leaf (run
r18). Release 1.4 puts the new flops of each clock into one chain as one run,
where its links to the neighbours are shortest. Shift with ``scan_en`` at 1
and both clocks at 10 ns, each chain on its own clock, and connect the chip's
chains to the ports in any order. Every scan flop stores SI inverted at QN,
and there is no inverter between flops, so a bit leaves a chain inverted once
for each flop it passed. The chains of 1,029 and 113 flops thus give their
input inverted at ``scan_out``, and the chain of 1,096 gives it true. The scan
table of the views lists every flop of every chain in shift order with the
polarity of the data at its SI, which a pattern generator needs to map the
chains. In functional mode ``scan_en`` must be tied or driven to 0. The clock
gates open while ``scan_en`` is 1.

Views handed over
=================

The views a chip takes are those of release 1.4: the timing models, the
view SDCs and the scan table in ``views/eco`` (850 MHz, run r31) and
``views/1ghz_eco`` (1 GHz, run r32), and the abstract ``views/molonglo.lef``
that both grades share. ``views`` and ``views/1ghz`` hold those of the
release databases from which release 1.4 starts. ``make views`` writes every
view from the final database that sign-off judged, ``make signoff`` runs it,
and sign-off checks that the build gives the committed views again. The
netlist, SPEF and GDS are built only. The release notes give their sizes and
checksums.

======================  ============  ==============================================
View                    Corner        Contents and limits
======================  ============  ==============================================
LEF abstract            none          outline, signal pins on their edges and layers,
                                      VDD and VSS on M9, the whole outline
                                      obstructed on M1 to M8
Liberty models          SS, TT, FF    a late model (``molonglo_SS.lib``) and an early
                                      model (``molonglo_SS_early.lib``) for each
                                      corner, boundary arcs of every port with the
                                      derates of the SDC, without clock uncertainty
                                      and driving cell
SDC                     SS, TT, FF    plain SDC of each mode and corner
                                      (``molonglo_func_SS.sdc`` and so on), with the
                                      reference pin of the port budgets written out
scan table              none          each chain's ports, clock, length, flop order
                                      and data polarity
netlist                 none          final Verilog netlist with the scan chains,
                                      without fill and tap cells
SPEF                    every corner  parasitics of the routed block. The kit has
                                      one set of extraction rules, so one SPEF
                                      serves each corner
GDS                     none          the block's layout. The kit's SRAM macros have
                                      no layout, so their cells are empty
======================  ============  ==============================================

Timing models
-------------

A chip reads the late model of a corner with ``read_liberty -max`` and the
early one with ``read_liberty -min``. The timer then takes the late
clock-to-output and combinational delays for setup and the early ones for
hold. Both files hold the same setup and hold arcs. There are two files because
OpenSTA keeps only the first of two timing groups between the same pins and
ignores ``min_delay_flag``. A chip that reads the late model alone gets the
late clock-to-output for hold as well, which is optimistic.

The model writer of the flow sets the SDC's derates aside, so it gives only
the skeleton of each model: pins, capacitances, area and the clock insertion.
Every boundary arc is our own characterisation. OpenSTA times the final
database with the SDC's derates and propagated clocks, one corner a session,
at clock slews of 5 to 80 ps, data slews of 5 to 160 ps and loads of 1 to
32 fF. The arcs leave out the clock uncertainty (35 ps setup, 8 ps hold) and
the driving cell, which the chip sets for itself. Every table is moved 1 ps
to its pessimistic side, which covers the 0.57 ps that linear lookup erred
between the grid points. The early arcs from ``rst_n`` and ``rst_reg_n`` are
measured although the SDC waives hold there, and the chip must set its own
waivers. The models carry no internal paths and no power. Their clock
insertion is the model writer's, without derates, so a chip must time them
with propagated clocks, because with ideal clocks OpenSTA moves every arc by
that insertion.

The views check measures flat timing again at a slew of 14 ps and at loads of
3, 12 and 6 fF (``in_ready``, ``out_*``, ``reg_*``), which lie between the
grid points, and holds every arc within 2 ps of it on the pessimistic side:
setup, hold and late delays between flat timing and 2 ps above it, early
delays between 2 ps below it and flat timing. The ``in_last`` to ``in_ready``
arc stays within 1 ps of its flat delay, so the 201 ps budget keeps its
margin.

SDCs
----

The view SDCs are the flow's constraints as plain SDC, which a chip's timer
reads without the sign-off command. Every clock, uncertainty, derate, case
analysis, driving cell, load, exception and port budget is kept. The port
budgets count from the clock arrival at one register clock pin, the one that
the sign-off helper picks in that mode and corner: the register nearest the
mean arrival over the registers that the timer clocks. The pin differs from
corner to corner, so each mode has one SDC for each corner, and the header of
each gives its pin, the mean and the pin's offset from it. In functional mode
the pins lie within 0.02 ps of the mean (run r18). In shift mode the clock
gates pass no rising edge in the timer, so the mean counts only the 1,019
ungated flops of ``clk``, which arrive in two groups, and the pin nearest it
is 2.5 ps off at TT and 2.3 ps at FF. A chip that wants the shift budgets
against the mean itself must move them by that offset.

The views check reads each mode at SS, TT and FF twice, the flow's SDC as
sign-off reads it and the view SDC as a chip reads it, each in a session of
its own. It compares every port's delays, rise and fall, min and max, with
their clock and reference pin, every exception and the slack at every port.

Limits
------

Flat timing of several copies reads hold inside a copy a few ps worse than the
block alone. The block keeps +9.0 ps of hold at FF for that (run r18). Its
hold is repaired with the kit's hold cell HB4xp67, which the flow allows for
hold repair alone, and the final layout holds 1,000 of them (102 um2). A chip
that repairs hold at its own level may find them on the block's short paths
in the netlist, under names that start with ``hold``.

Every timing figure that rests on the SRAM macros is an estimate, because the
kit gives them one typical timing view, which the flow derates by 10%.

Speed grades
============

The 1 GHz grade is the same block as the 850 MHz grade: the same RTL and
netlist logic, abstract (``views/molonglo.lef``, equal byte for byte in both
grades' builds), ports and pin positions, six lanes, macros and their
places, registers, scan hook-up (nine chains with the same ports and
clocks, holding the same 8,412 flops between them; the chain of 1,096 flops
is chain 2 at 850 MHz and chain 4 at 1 GHz), and the same behaviour at
every port, cycle for cycle. A chip can put either grade in one slot without
a change to its floorplan, fabric or software. The layout inside differs:
the 1 GHz grade is repaired against its own period and its clock tree is
balanced for the port registers, so its netlist, SPEF and GDS are its own.
Its views are in ``views/1ghz_eco``, beside the shared abstract.

===============================  ==================  ==================
Item                             850 MHz (r18)       1 GHz (r22)
===============================  ==================  ==================
``clk`` period, functional       1.176 ns            1.000 ns
``in_*`` budget (40%)            470 ps              400 ps
``out_*`` budget (50%)           590 ps              500 ps
``scan_*`` budget, functional    588 ps              500 ps
``in_last`` to ``in_ready``      201 ps, +64.0 ps    165 ps, +38.4 ps
``clk_reg``, ``reg_*`` budget    10 ns, 4.5 ns       the same
shift mode, uncertainty, OCV     10 ns; 35/8 ps; 5%  the same
===============================  ==================  ==================

The ``in_last`` to ``in_ready`` row gives the time that the path has inside
the block (period less both budgets and the setup uncertainty) and its slack
at SS.

Clock insertion of the 1 GHz grade, rising-edge arrival midway between early
and late in ps, from ``make GRADE=1ghz clock-insertion`` (run r20's build,
which is the release content). Its tree brings the ungated flops, which hold
most port registers, to the gated ones' mean, so the port registers lie
within 30.4 ps of the mean of all ``clk`` registers at SS, 25.3 at TT and
23.6 at FF.

===========  ======================  =====================  =====================
Clock        Sinks                   SS min / mean / max    FF min / mean / max
===========  ======================  =====================  =====================
``clk``      1,019 free flops        259.3 / 284.7 / 318.4  145.1 / 163.7 / 191.8
``clk``      7,213 gated flops       260.4 / 288.4 / 308.1  147.2 / 168.8 / 184.6
``clk``      10 SRAM clock pins      225.8 / 256.7 / 273.5  130.8 / 154.5 / 169.1
``clk``      164 ``in_*`` registers  263.1 / 270.0 / 294.3  150.3 / 157.5 / 166.4
``clk``      70 ``out_*`` registers  299.8 / 301.6 / 316.2  175.0 / 176.7 / 188.8
===========  ======================  =====================  =====================

Power and drop of the 1 GHz grade, in the workload run at TT at 1.0 ns. The
static IR drop counts 4.71 mW for each staging SRAM and 2.36 mW for each FIFO
bank, the 850 MHz figures scaled to 1 GHz, since their energy per access does
not change; these are estimates, as at 850 MHz.

==============================  ==================  =====================
Power at TT, workload run       One instance        Sixteen instances
==============================  ==================  =====================
total                           68.0 mW             1,087 mW
SRAM macros (estimate)          46.6 mW             746 mW
clock network                   6.2 mW              99 mW
leakage                         0.9 mW              14 mW
static IR drop                  1.76% VDD,          the chip's drop down
                                1.48% VSS           to the M9 straps adds
==============================  ==================  =====================

The timing models of the 1 GHz grade are written and checked as those of
the 850 MHz grade: a late and an early model at SS, TT and FF, every arc
within 2 ps of flat derated timing on its pessimistic side, without clock
uncertainty, internal paths and power, to be timed with propagated clocks.
Its view SDCs are one for each mode and corner, each with the reference pin
that sign-off picks in that session. A chip that swaps grades swaps the
models, SDCs and scan table of ``views/eco`` for those of
``views/1ghz_eco`` and keeps the abstract, its scan hook-up and its driver
sequences. The scan table is the grade's own because each grade's chains
follow its own clock tree: the flops of chains 0 to 7 are the same set in
both grades only as a whole, and the flop differs at 8,302 of the 8,345
chain positions that both tables hold (runs r31 and r32), so test patterns
are mapped with the table of the grade that the chip holds, and the shift
length is that of the longest chain, 1,096 flops, in both grades.

Release 1.4 figures
===================

Release 1.4 is a functional ECO on each grade's routed release database. It
keeps the abstract, the pins, the outline and every start cell's place, so a
chip's floorplan and fabric are those of the release databases. The models
carry the arcs from ``rst_reg_n`` to ``reg_ack`` and to every ``reg_rdata``
bit, and the view SDCs bound them, as every SDC of the block does. The
figures that the ECO changes are below, from the sign-off of runs r31 and
r32.

===============================  ==================  ==================
Item                             850 MHz (r31)       1 GHz (r32)
===============================  ==================  ==================
setup at SS                      +31.3 ps            +31.2 ps
hold at FF, for sixteen copies   +9.1 ps             +9.8 ps
port-register skew at SS         50.0 ps             29.2 ps
power, workload at TT            57.8 mW             68.0 mW
static IR drop                   1.51%               1.75%
===============================  ==================  ==================
