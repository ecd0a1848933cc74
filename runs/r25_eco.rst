==============================================================
Runs r25 to r28: the STALLS ECO closed, and the releases on main
==============================================================

Runs r25 (850 MHz) and r26 (1 GHz) are the second builds of release 1.3's
STALLS ECO, ``make ECO=1 GRADE=... gds`` on 8 threads, the two side by side,
from the routed release databases of runs r18 and r20. Runs r27 (850 MHz) and
r28 (1 GHz) are ``make signoff`` and ``make signoff-1ghz`` on clean checkouts
of commit f0b1a36, which show that the release builds on main still give the
released GDS after the make files gained the ECO. Everything here was run on
one machine with the other runs of this record beside it, so the times are
long.

What r23 and r24 left
=====================

The failing paths of runs r23 and r24 after their full reroute were read on
extracted parasitics, with ``scan_en`` free as in the repair stage:

* Setup failed only inside the new stall counter, from its low bits into the
  top byte of the count and its Gray copy (850 MHz: 2 endpoints, worst
  -42.6 ps; 1 GHz: 16 endpoints, worst -219.5 ps). The carry was a ripple of
  16 OR gates, 776 ps at SS in the synthesized netlist without wires and
  1,137 ps routed.
* Hold failed only on three new scan links into the counter's gated flops
  (850 MHz: -75.1 ps at SS, -37.3 ps at FF; 1 GHz: -67.6 and -42.2 ps), and
  at FF on one release link (``g_lane[4].u_coder_lane.result_code[125]``,
  -4.2 ps against the 6 ps target).
* 123 pins were over the slew limit, all on the ``scan_en`` nets that the
  patch had given the new flops' SE pins (about 600 ps against 320 ps).

Synthesis of the patch
======================

ABC's speed script maps the flat design against its longest path, and its
area recovery fills the slack of shorter paths, which made the counter's
carry a ripple. Five syntheses of the patched RTL were timed on the counter
alone (SS, no wires, ideal clock):

=====================================================  ==============  ============
Synthesis                                              Counter path    Cells copied
=====================================================  ==============  ============
released settings (r23, r24)                           776 ps          577
ABC delay target of 700 ps or 500 ps                   776 ps, the     n/a
                                                       same netlist
RTL carry as ANDs of whole bytes, released settings    739 ps          n/a
RTL with registered byte carries (three more flops)    315 ps          n/a
ABC's area script (``ABC_AREA = 1``)                   518 ps          640
=====================================================  ==============  ============

The area script, which maps each cone for delay before it recovers area, was
taken for the patch's synthesis (``eco/config.mk``). It needs no change of the
RTL patch, which the bench and the specification were written against. The
patched RTL now synthesizes to 58,749 cells and 8,412 flops; the patch stage
still finds 8,591 endpoints mapped anew with the same function and copies
the cones of 150 new registers, 4 clock gates, 13 changed registers and 19
changed outputs: 640 cells (150 flops, 4 clock gates, 435 gates and 51
buffers). The cells-added bound of 1,154, set from the first synthesis's 577
cells before r23, stays as set.

The repair stage
================

The first repair stage had set every cell dont_touch and stopped with
RSZ-3006. Without it, a test on r23's routed database repaired as intended
(5 buffers for slew, 27 hold buffers, 14 cells resized) and was stopped in
detailed routing once the patch was being made again. The stage now takes
the fill out, repairs, sends back to its start master any start cell that
grew into a neighbour, legalizes with every start cell locked, lays fill
again and fails if a start cell moved.

The first round of r26 counted every cell of its input as a start cell, the
patch's among them, so 7 of the counter's up-sized gates were sent back and
the 1 GHz grade routed at -136.5 ps, against +20.2 ps estimated before
routing. The 850 MHz grade met its targets in that round (+40.3 ps setup at
SS, +9.1 ps hold at FF). Start cells are now the release database's, read
from its DEF, and both grades' repair rounds were run again with that script
(commit 108d18c).

Runs r25 and r26
================

Both ran ``make ECO=1 GRADE=... gds`` of commit 108d18c on 8 threads. The
patch stage copied the same 640 cells into both grades and swept the same 34
cells as in r23. The new ``clk`` flops went into chain 4 on both grades
(1,096 flops) and the ``clk_reg`` flops into chain 8 (113 flops). The clock
step left ``stall_sample`` 17.8 ps from the mean of all ``clk`` flops on both
grades and the worst clock-pin slew at 52.8 ps at SS. The full reroute ended
with 0 violations on both grades, in 56 and 57 minutes beside the other runs.

=================================  ===================  ===================
Stage (SS setup, SS and FF hold)   850 MHz (r25)        1 GHz (r26)
=================================  ===================  ===================
patch: cells added, fill removed   640, 692 in 212      640, 785 in 276
                                   gaps                 gaps
patch: changed nets                682                  681
after the reroute                  +8.2, -22.5, -19.7   -161.4, -54.3, -31.1
pins over slew after the reroute   134                  141
repair round 1                     2 buffers for slew,  7 buffers for slew,
                                   25 hold buffers,     40 hold buffers,
                                   1 Vt swap            15 resized, 1 pin
                                                        swap
after round 1 (routed, extracted)  +42.1, +16.9, +9.5   +5.2, +14.5, +6.4
repair round 2                     nothing below        1 buffer for slew,
                                   target, copied       10 hold buffers,
                                                        3 resized
after round 2 (routed, extracted)  as round 1           +27.3, +12.7, +9.7
router violations, pins over       0, 0                 0, 0
time to GDS from the reroute       46 minutes           79 minutes
=================================  ===================  ===================

Slack in ps from the repair stage's own extraction. Every start cell kept its
place, and no start cell had to be sent back to its size. The slew misses
after the reroute were the ``scan_en`` nets that the patch had loaded, which
the first ``repair_design`` buffered.

The held-wire route of the 1 GHz grade (``make ECO=1 GRADE=1ghz
eco-route-held``, 3 threads) ran on r26's clocked database beside the sign-off
runs. It made the 51,938 nets outside the 696 changed ones special and
routed the changed nets from the DEF in a scratch session. It was stopped at
its 40-minute limit after eight iterations, with the violations falling from
4,151 to 628, so it was not clean. The 850 MHz grade's attempt of r23 (635
changed nets on the first patch) had ended the same way. Both grades
therefore keep the full reroute and the repair of every net.

Views and sign-off
------------------

Each build wrote its views under the name of its grade's release run (r29
for 850 MHz, r30 for 1 GHz) with ``make ECO=1 GRADE=... views``, copied to
``views/eco`` and ``views/1ghz_eco``. The abstract equals release 1.1's byte
for byte on both grades. The first ``make views`` of r25 stopped in its SDC
step, because nothing had made the ECO's shift-mode SDC yet; the views
target now depends on both ECO mode SDCs, and ``make ECO=1 view-sdc`` wrote
them. Every own check and its bad input then passed on both builds:
``picture``, ``clock-balance``, ``eco-report``, ``xcheck`` and
``xcheck-bad``, ``shift-sim`` and ``shift-sim-bad`` (each of the nine chains
flushed), ``final-checks`` and ``final-checks-bad``, ``clock-insertion`` and
``clock-insertion-bad``, ``hold-buffers`` and ``hold-buffers-bad``,
``views-check`` and ``views-check-bad``.

``signoff run signoff/molonglo_eco.toml --record`` and the same for
``signoff/molonglo_1ghz_eco.toml`` ended ``SIGNOFF PASS``, 30 passed each,
with lock, 14 of 14 rebuilt items, the frozen table (10 of 10) and every goal
(13 of 13 and 15 of 15), and wrote each configuration's 20 figures to
``runs/signoff.csv`` (excerpts ``r25_record_excerpt.txt`` and
``r26_record_excerpt.txt``). Faults are not applicable, because the
released faults patch ``rtl/`` and ``tb/``, which the ECO reads only through
its copies.

===============================  ==================  ==================
Sign-off figure                  850 MHz (r25)       1 GHz (r26)
===============================  ==================  ==================
setup at SS                      +42.1 ps (>= +25)   +23.7 ps (>= +20)
hold at FF, SS                   +9.8, +17.2 ps      +9.7, +12.7 ps
                                 (>= +6)             (>= +6)
power, workload at TT            57.80 mW            67.99 mW
                                 (<= 58.07)          (<= 68.25)
static IR drop                   1.51%               1.76%
port-register skew               48.2 ps (<= 58.8)   27.1 ps (<= 50)
worst clock-pin slew             46.0 ps             38.1 ps
cells added, removed             680, 40             711, 39
cells resized, moved             2, 0                1, 0
nets rerouted                    28,960              29,691
router violations                0                   0
standard-cell area               7,659.5 um2         7,713.5 um2
gate-level runs                  24 of 24            24 of 24
coverage, lines and branches     100%, 100%          100%, 100%
mutants caught                   90%, the released   90%, the same
                                 three survivors     three
===============================  ==================  ==================

The cells removed are the 34 swept by the patch and the release's
``clk_reg`` tree (six cells at 850 MHz, five at 1 GHz). Every net was routed
again, so nets rerouted counts nearly all of them.

Runs r27 and r28: the releases on main
======================================

``make signoff`` (r27) and ``make signoff-1ghz`` (r28), each on a clean
checkout of commit f0b1a36 with an empty build folder, rebuilt the grades'
release databases from synthesis on. The GDS of r27 has the SHA-256
07c62f4d855e3b8b5bd82c4b05d0bfe70ee66ae17105c3b4d60bdb618ecb79b8 of release
1.1, and that of r28 4f207c387ef5aeabf40f237e0f07d83d6ac4ef66ab792d9088693ae33141b2b4
of release 1.2, byte for byte. Every own check and bad input of the release
configurations passed, and both release configurations ended ``SIGNOFF
PASS``, 30 passed (excerpts ``r27_signoff_excerpt.txt`` and
``r28_signoff_excerpt.txt``). The lock was not applicable there, because the
checkouts lay outside the folder that holds the locked files; ``signoff lock``
passes on main. Each make then went on to the ECO of f0b1a36, whose repair
stage was the one that stopped r23, and was stopped by hand in its ECO
synthesis. The commits after f0b1a36 change only rules, scripts and files of the ECO, none that a release stage reads.
