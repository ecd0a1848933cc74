r15: hold and IR margins for sixteen instances
===============================================

Run r14 signed off with two figures close to their limits: hold at FF of
+3.2 ps, into the write data of FIFO bank 3, and a static IR drop of 2.79% on
VSS against 3%, at FIFO bank 1. A chip that places sixteen copies and times
them flat reads hold inside a block a few ps worse than the block alone, and
adds its own drop, so we set ourselves +6 ps of hold at SS and FF in both
modes and at most 2.7% of drop on either rail. Run r15 took the r14 build
from its floorplan database, with the grid and ECO changes of commit 42671fb,
through GDS, and was judged by ``signoff run --only timing,layout,decks``.

IR drop
-------

The drop map of r14 put every one of the worst nodes on the FIFO banks::

  u_out_fifo.g_bank[1].u_sram.u_macro   VSS  19.56 mV   VDD  17.17 mV
  u_out_fifo.g_bank[3].u_sram.u_macro   VSS  16.87 mV
  u_out_fifo.g_bank[0].u_sram.u_macro   VSS  14.64 mV
  u_line_stager.g_bank[*]               VSS  3.2 to 4.3 mV   (4 mW each)

The staging SRAMs draw twice the power of a FIFO bank and drop a fifth as
much, so the grid near the FIFO banks was the cause, not their power. The
core grid has an M7 pair every 20.48 um, and the last pair stands at x = 188.5
(VSS) and 189.5 um (VDD). Banks 1 and 3 lie east of it (x = 191.7 to 200.0 um),
banks 0 and 2 between two pairs, and the M8 and M9 straps above a bank can be
reached only through M7. The current report shows each bank's 2.9 mA leaving
along the M6 straps and rising on the last pair::

  M7  188.4960  89.0730  ->  M7  188.4960  89.7800   2.967e-03 A   (VSS)
  M7  189.5200  93.9400  ->  M7  189.5200  94.8570   3.200e-03 A   (VDD)

VSS reads worse because its strap is the west one of the pair, 1 um further
from the banks. The FIFO banks now have a macro grid of their own with two
M7 pairs over each bank (0.544 um wide, 4.096 um pitch), joined to M6 below
and to M8 above with the cut pitch that the core grid uses. The pitch of M5,
the M7 pairs of the core and the M8 and M9 mesh are unchanged. An estimate
with OpenROAD's own analyze_power_grid on the r14 database, before the run,
showed the bank nodes falling from 17 to 20 mV to 7 or 8 mV on both rails.

Hold
----

The flow repairs hold to a 10 ps margin at the clock tree and again at global
route, where r14 ended at +10.0 ps. Detailed routing and extraction then took
6.8 ps off the shortest paths at FF, which are packer registers into the FIFO
banks' write data (a 50 ps hold time at the register file, derated 10%)::

  0.1624 ^ u_packer.word_data[147]$_SDFF_PN0_/CLK
  0.2643 v u_out_fifo.g_bank[3].u_sram.u_macro/wdata_in[19]
  0.2031 ^ u_out_fifo.g_bank[3].u_sram.u_macro/wclk  (+8 ps uncertainty, +50 ps hold)
  0.0032   slack (MET)

The first attempt raised the margin at global route to 17 ps. It left 4,383
endpoints to repair on global-route parasitics, and the repair had not ended
its first iteration after 16 minutes, so the run was stopped. The second
attempt keeps 10 ps there and lets the ECO stage, which already times the
routed design on extracted parasitics, treat hold below 6 ps as a miss and
repair it to a 10 ps margin. It found 288 endpoints and reported 92 hold
buffers inserted, while the cell count by name (``make cell-counts``) rose by
285 hold buffers from the routed to the final database. Record
``r17_hold.rst`` traces the difference to the resizer's own count, which is
set back to zero whenever a buffer is backed out for setup or slew, so the log
line gives only the buffers inserted after the last back-out. The full
detailed route that follows ended with 0 violations::

  Before ECO, corner fast: setup WNS 125.0 ps, hold WNS 3.2 ps
  ECO: 428 cells new or changed
  After ECO, corner slow: setup WNS 34.9 ps, hold WNS 15.2 ps
  After ECO, corner fast: setup WNS 125.0 ps, hold WNS 7.0 ps

Results
-------

==================================  ==============  ==============
Figure (sign-off)                   r14             r15
==================================  ==============  ==============
setup, func at SS                   +32.5 ps        +34.9 ps
hold, func at FF                    +3.2 ps         +7.3 ps
hold, func at SS                    +4.6 ps         +15.2 ps
hold, shift at FF                   +3.2 ps         +8.6 ps
hold, shift at SS                   +4.6 ps         +15.2 ps
IR drop, worst rail                 2.79% (VSS)     1.51% (VDD)
IR drop, other rail                 2.45% (VDD)     1.27% (VSS)
power, workload at TT               58.11 mW        58.14 mW
design area (flow)                  11,858 um2      11,879 um2
router violations                   0               0
==================================  ==============  ==============

The worst node is now a pair of SRAM clock buffers between banks 0 and 1 at
the north edge (10.6 mV on VDD). The FIFO bank nodes read 6.0 to 7.8 mV. The
16 checks of timing, layout and decks passed in that first judgement. Route took 23.6 minutes
and the ECO stage 17.7, on 8 threads beside other work.

Once the views of commit b9f5d71 had been made from this database, a whole
sign-off of it with ``--record`` ended ``SIGNOFF PASS`` (30 passed, the lock,
the committed views and the nine bench faults among them) and wrote the
figures of ``runs/signoff.csv`` that run r16 compares.
