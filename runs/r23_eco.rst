============================================================
Runs r23 and r24: first build of the STALLS ECO, both grades
============================================================

Runs r23 (850 MHz) and r24 (1 GHz) are the first builds of release 1.3's
STALLS ECO on the grades' routed release databases (release 1.1's GDS
07c62f4d... and release 1.2's 4f207c38..., built by runs r18 and r20). Each was
``make ECO=1 GRADE=... gds`` with the flow's 8 threads, the two side by side,
and the held-wire route of the 850 MHz grade beside them with 3 threads.
Neither run reached GDS. What follows is what the stages gave and why the
runs stopped.

Patch, synthesis and clocks
===========================

The patched RTL synthesizes with the released settings to 52,686 cells and
8,412 flops (release: 50,774 and 8,262). ABC maps the whole module again, so
8,547 endpoints differ in structure and not in function. The patch stage
compares cones by structure and then by simulation on 4,096 random leaf
patterns, and copies only those whose function changed.

===================================  ==========  ==========
Patch stage                          850 MHz     1 GHz
===================================  ==========  ==========
new flops (scan flops)               150         150
new clock gates                      4           4
changed register cones (read_data)   13          13
changed output cones (reg_rdata)     19          19
cells added by the patch             577         577
gates and ties swept                 34          34
fill removed, added                  640, 171    715, 249
largest move of a new cell           16.7 um     16.6 um
chain lengths                        chain 4     chain 2
                                     1,096,      1,096,
                                     chain 8 113 chain 8 113
changed nets                         620         618
===================================  ==========  ==========

The 577 cells are 150 flops, 4 clock gates, 384 gates and 39 buffers, and
the ECO configurations' bound on cells added is twice that, 1,154. Release
synthesis had merged ``read_data[1]`` into ``read_data[2]``, which the patch
splits, so 19 flops of ``read_data`` are new and 13 change. Synthesis shares
the top Gray bit with the count's top flop, so there are 31 Gray flops.

The clock step put the four new ``clk`` flops and the four gates on ungated
leaves near the mean (``stall_sample`` +17.6 ps at 850 MHz and +0.1 ps at
1 GHz from the mean of all ``clk`` flops, on the placement estimate). An
ICGx1 into its 16 flops gave 175 ps of clock-pin slew at SS on that estimate,
so each gate drives a BUFx8. The tree builder crashed on the database with
``-clk_nets clk_reg`` (TritonCTS::separateMacroRegSinks), so the script builds
the ``clk_reg`` tree itself: the six release tree cells come out, and eight
BUFx8 leaves of 14 or 15 sinks under one BUFx12f root clock its 115 sinks.
The worst clock-pin slew after the step was 52.8 ps at SS on both grades, on
a release flop.

Routing
=======

The held-wire route of the 850 MHz grade (``make ECO=1 eco-route-held``)
made every net outside the 635 changed ones special with its own shapes and
routed the changed nets from the DEF in a scratch session. It was stopped at
its 40-minute limit without a clean result. A test on the same database with
550 synthetic cells had left 45 violations after nine iterations (one took
8.5 minutes and 12 GB), and a test of ten buffers routed clean only after the
one held clock leaf that blocked a new pin on M2 was released. New pins under
held M2 wires are the likely cause, not yet confirmed on this database. The
1 GHz grade's attempt was not run.

The full reroute (``flow/scripts/eco_reroute.tcl``: every signal wire
destroyed, global route and detailed route with the release's layers) ended
with 0 violations on both grades in 22 minutes.

Timing after the reroute, before repair
=======================================

Extracted, before any repair (from the repair stage's log)::

    850 MHz  Before ECO, corner slow: setup WNS -42.6 ps, hold WNS -75.1 ps
             Before ECO, corner fast: setup WNS 125.0 ps, hold WNS -37.3 ps
    1 GHz    Before ECO, corner slow: setup WNS -219.5 ps, hold WNS -67.6 ps
             Before ECO, corner fast: setup WNS 90.2 ps, hold WNS -42.2 ps

The repair stage times with ``scan_en`` free, so these figures include the
new chain links and the shift paths. The failing paths have not been read
yet.

Why the runs stopped
====================

The repair stage (``flow/scripts/eco_repair.tcl``) stopped on both grades in
its first ``repair_design``::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net net3962

The stage sets every cell dont_touch, so that no start cell is resized or
moved, and the resizer then cannot place a buffer on some nets. The next
attempt keeps start cells at their masters and places by locking them around
legalization only, and reads the failing paths before it repairs.

Not run
=======

No final database, GDS, views, own checks or sign-off of either ECO. The
patched bench passed every released run and the twelve STALLS runs on the
patched RTL in Verilator at both periods (``make eco-released-bench`` for
tb/ as it is: 12 of 12 passed).
