r03: first routed database and GDS
==================================

The back-end stages (``make final`` in ``flow/back.mk``) were run on an earlier
placement, whose RTL lay between commits 14b17dc and 737702d. Nine scan chains
were stitched by location, the clock trees were built with the SRAM clock pins
hung on the register tree, and the design was routed on M1 to M7. Global
routing had no overflow on any layer (M2 at 45% of its tracks, M7 under 1%),
and detailed routing ended with no violation after 53 minutes on 8 threads.
Antenna checks found nothing.

::

  Total          2891235        524257           18.13%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.

=========  ==================  =============  ============================  ==========
Stage      setup WNS SS (ps)   hold WNS (ps)  cells (taps aside)            time
=========  ==================  =============  ============================  ==========
place      -41.2               n/a            n/a                           n/a
stitch     -41.4               -12.2 (ideal)  56,710                        58 s
cts        -41.8               +3.2           65,713 (7,267 hold buffers)   6 min
route      -49.5               +9.3           66,228                        53 min
final      -22.3               -0.1 (FF)      66,228                        2 min
=========  ==================  =============  ============================  ==========

The final figures are the flow's own timing with the extracted SPEF read for
each corner. The area is 13,364 um2 with the macros, 61% of the core, and
the GDS was streamed with KLayout (the two SRAM types stay empty cells, since
the kit has no layout for them). The picture of the routed block is
``route.png``.

What this run showed:

* The setup miss is the ``in_last`` to ``in_ready`` path of the older RTL
  (-41.2 ps at placement, -4.6 ps with the RTL of commit 737702d, run r02).
* Almost all of the 7,267 hold buffers sit on the direct QN to SI links of the
  scan chains, which the shift mode's 10 ns clock makes short paths at FF.
* The SRAM clock pins were hung on the nearest ungated leaf after the tree.
  FIFO bank 2 landed on an early leaf (130 ps) and bank 1 on a late one
  (381 ps) against flops at about 250 to 340 ps. The next tree must choose
  leaves by latency, not distance.

Sign-off had not run on this database when the record was written.
