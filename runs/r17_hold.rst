r17: hold cells from the clock tree's scan order and the kit's hold cells
==========================================================================

Release 1.0 (run r16) ended with 5,688 hold buffers, a tenth of its 55,935
cells. Run r17 took a clean build of the release content from its stitched
database (a fresh build of commit 8220b18 whose GDS equals r16's, so its
databases are r16's) through the clock tree, routing, the ECO and GDS with
commits 4257701 and 1cca4c1, and was judged by sign-off without the record,
the committed views, the bench faults and the mutants. ``make hold-buffers``
classes every hold cell by the sink that it delays and counts the hold cells
on each scan link, and it gave the baseline first.

Baseline
--------

At the clock tree r16 has 5,192 hold buffers, all BUFx2, and 4,576 of them
delay an SI pin (341 of those also delay a logic input on the same net)::

  == cts (r16)
  Class          Cells  Area (um2)  Masters
  scan_link       4576       333.6  BUFx2_ASAP7_75t_L 4576
  flop_d            46         3.4  BUFx2_ASAP7_75t_L 46
  macro_pin          4         0.3  BUFx2_ASAP7_75t_L 4
  logic            566        41.3  BUFx2_ASAP7_75t_L 566
  total           5192       378.5
  Scan links by hold cells on them (8262 links): 0: 5591, 1: 1503, 2: 596, 3: 427, 4: 126, 5: 18, 6: 1
  Scan links from a flop on the same clock leaf: 3605, 0 with hold cells, 0 hold cells
  Scan links from a flop on another clock leaf: 4648, 2662 with hold cells, 4566 hold cells

At final it has 5,688 cells and 414.7 um2, which ``make hold-buffers`` holds
against half of each (2,844 cells and 207.3 um2) and so fails.

Causes
------

The chains were stitched by location after placement and before the tree.
Consecutive flops then hang on different clock leaves at 4,648 links, and
every hold cell on a scan link sits on one of those. Not one of the 3,605
links between two flops on one leaf needed a cell. A link between leaves sees
the divergent part of two branches of about 300 ps, at 5% on-chip variation
each, with the 8 ps hold uncertainty on top, and the QN to SI path is short.

The kit's stock don't-use list (``*xp*``) bars its hold cells, HB1xp67 to
HB4xp67, so the repair had only BUFx2, whose delay at FF is small. Links that
needed more than one buffer took chains of up to six.

Fixes
-----

The clock-tree stage now restitches the chains once the tree is built and
before any repair. Flops on one leaf follow each other, in a short path from
where the chain stands. The leaf groups are sorted by their centre in x and
cut into eight strips of 1,029 flops, and each strip is walked down its west
half and up its east half in bands of 4.32 um, so both ends of a chain lie at
the north edge with the scan ports. Chain 8 holds the 30 ``clk_reg`` flops as
before, no link joins the two clocks, and no chain ends on a synchronizer's
first stage. The stitch log reads::

  Chain 0 on clk: 1029 flops, 1029 before
  Chain 8 on clk_reg: 30 flops, 30 before
  Scan links within one clock leaf: 7635 of 8253

The hold cells are freed for hold repair alone, at the clock tree, at global
route and in the ECO stage, and barred again right after each repair, so
synthesis, repair_design and setup repair never see them. The resizer picks
one hold cell by delay per area, which is HB4xp67 here.

Each cause was also run alone from the same stitched database, to see what
it gives (diagnostic runs r17a and r17b, with the other change taken out of
the clock-tree script):

===============================  ========  ===========  ==============================
Clock-tree database              Cells     Area (um2)   Scan links with cells
===============================  ========  ===========  ==============================
r16 (location order, BUFx2)      5,192     378.5        2,671 (up to 6 cells)
r17a (tree order, BUFx2)         1,260     91.9         297 (up to 5 cells)
r17b (location order, HB cells)  3,112     317.6        2,662 (up to 2 cells)
r17 (tree order, HB cells)       830       84.7         289 (up to 2 cells)
===============================  ========  ===========  ==============================

The scan order recovers most of the count and the area. The hold cells take
the count down further at about the same area, because one HB4xp67
(0.102 um2) gives the delay that took a chain of BUFx2 (0.073 um2 each). In
r17b no link needed more than two. At final r17 has
1,000 hold cells and 102.1 um2, 18% of r16's count and 25% of its area::

  == final (r17)
  scan_link        323        33.0  HB4xp67_ASAP7_75t_L 323
  flop_d             4         0.4  HB4xp67_ASAP7_75t_L 4
  macro_pin          2         0.2  HB4xp67_ASAP7_75t_L 2
  logic            671        68.5  HB4xp67_ASAP7_75t_L 671
  total           1000       102.1
  final: 1000 hold cells against at most 2844, 102.1 um2 against at most 207.3

Most of what is left now delays logic ahead of flop D pins and SRAM write
data, whose hold needs were not changed. Sign-off reads the slew and load of
every pin at SS, TT and FF with 0 pins over their limits, the HB4xp67 cells
among them.

ECO in two rounds
-----------------

The first ECO round repaired 82 endpoints on extracted parasitics to a 10 ps
margin, but after its full detailed route one endpoint read +0.8 ps at FF
(the flow's extraction)::

  Before ECO, corner fast: setup WNS 124.8 ps, hold WNS 1.9 ps
  After ECO, corner fast: setup WNS 125.0 ps, hold WNS 0.8 ps

The endpoint is ``u_out_fifo.overflow_data[35]``, fed from
``u_packer.word_data[163]`` through one AOI211. A hold cell that the repair
put on another load of the packer flop cut the load on its QN from 9.5 to
5.3 fF once the nets were routed again, and the QN delay fell from 50.1 to
41.3 ps. The repair had kept the extracted parasitics of the net as they
were before the split. The ECO stage now runs a second round on fresh
extraction, which repaired 31 endpoints with 29 cells::

  After ECO, corner slow: setup WNS 36.0 ps, hold WNS 14.3 ps
  After ECO, corner fast: setup WNS 125.1 ps, hold WNS 9.0 ps

Hold cell counts in the ECO log
-------------------------------

Release 1.0's ECO log reported 92 hold buffers while the count by name rose by
285 (record ``r15_margins.rst``). The resizer sets its count back to zero
whenever it backs a buffer out because setup or slew got worse
(``RepairHold::repairEndHold``), so its log line gives only the buffers
inserted after the last back-out. ``make hold-buffers`` on the route, ECO and
final databases of r16 reads 5,403, 5,688 and 5,688, so all 285 came from the
ECO's repair. In r17 the first round's log and the count agree (80 and 80),
and the second round's do not (25 logged, 29 counted).

Results
-------

========================================  ==============  ==============
Figure (sign-off)                         r16             r17
========================================  ==============  ==============
hold cells at final                       5,688           1,000
hold-cell area at final                   414.7 um2       102.1 um2
standard cells at final                   55,935          51,251
standard-cell area (``cell_area_um2``)    7,865.2 um2     7,553.5 um2
power, workload at TT                     58.14 mW        57.77 mW
setup, func at SS                         +34.9 ps        +36.0 ps
in_last to in_ready at SS                 +63.7 ps        +64.0 ps
hold, func and shift at FF                +7.3, +8.6 ps   +9.0, +9.0 ps
hold, func and shift at SS                +15.2, +15.2    +14.4, +14.4
worst loop slack per lane at SS           +436.4 ps       +432.9 ps
static IR drop, VDD and VSS               1.51%, 1.27%    1.51%, 1.27%
SLVT share                                8.82%           9.63%
worst slew at SS                          252.3 ps        264.2 ps
router violations                         0               0
========================================  ==============  ==============

The 26 checks that ran passed, goals 9 of 9 with the two of release 1.1, and
``make shift-sim`` flushed every chain of the final netlist in its new order.
Not run in r17: the committed views (``rebuilt``), the record, the bench
faults and the mutants, which run r18 runs on the same content.
