=============================================================
Runs r31 and r32: release 1.4 on both grades
=============================================================

Runs r31 (850 MHz) and r32 (1 GHz) are the release runs of release 1.4,
the reset and configuration-crossing repairs laid out as a functional ECO on
each grade's routed release database together with the STALLS patch of
release 1.3. Each ran in a checkout of main that started clean at commit
c53f7ca, with an empty build folder and the folder of the locked files
beside it, and was moved forward as the repair was committed; stages were
redone only where their inputs' content changed. The flow ran on 8 threads
and sign-off with ``-j 3`` or ``-j 4``, the two grades side by side.

Release databases
=================

The first commit of the repair bounds ``rst_reg_n`` to every ``reg_rdata``
bit in the release SDCs, so both release databases were rebuilt from
synthesis with it. Both GDS equal releases 1.1 (07c62f4d…) and 1.2
(4f207c38…) byte for byte. Their views changed only in the SDCs' bound
lines, and the Liberty models, the abstract and the scan tables are equal
byte for byte. The views' characterizer lifted the hold waiver of
``rst_reg_n`` to ``reg_ack`` alone and stopped on the ``reg_rdata`` arcs at
first; it now lifts it to every bit.

The release configurations' first sign-off failed only ``record``: the
excepted endpoints rose from 336 to 392 with the new bound. After ``signoff
run ... --only exceptions --record`` renewed that figure, ``signoff run
signoff/molonglo.toml --release`` and the same for the 1 GHz grade ended
``SIGNOFF PASS``, 31 passed each.

The patched synthesis
=====================

The first form of the repair gated ``out_valid`` in the top and reset RATE
and WIDTH inside the reset branch. Synthesized with it, the patched RTL came
out with the output FIFO's flag memory mapped as 2 words of 256 bits
instead of 4 of 128, which renamed 384 of its flops, and with the ten field
flops mapped to another flop type, which renamed them too. The patch stage
keeps registers by name and stops on a register that the patched synthesis
drops. Four trial syntheses narrowed the memory change to the reset term of
``out_valid`` in the top.

===============================  ===========================  ============
Trial                            Flag memory                  Registers
                                                              gone
===============================  ===========================  ============
STALLS patch alone (release      4 x 128, 5 read, 6 write     0
1.3)                             ports
repair, first form               2 x 256, 2 read, 3 write     394
repair without the gates of      4 x 128                      10
``in_ready`` and ``out_valid``
repair with ``out_valid`` gated  4 x 128                      10
in the kept ``valid_gate``
the same, fields' reset as the   4 x 128                      0
inverse of a keep condition
===============================  ===========================  ============

The last form is ``eco/resets_rtl.patch``. The patch stage copies the
cones of 154 new and 62 changed registers and outputs (774 cells) and
sweeps 152 cells of the changed cones.

ECO stages
==========

=================================  ===================  ===================
Stage (SS setup, SS and FF hold,   850 MHz (r31)        1 GHz (r32)
flow's own extraction, ps)
=================================  ===================  ===================
patch: cells added, removed        774, 152             774, 152
after the reroute                  -20.7, -100.5,       +8.1, -38.7, -24.3
                                   -54.2
repair round 1                     +15.4, +19.9, +8.3   +17.3, +16.2, +9.3
repair round 2                     +31.3, +20.5, +9.1   +22.4, +17.0, +9.7
delay stage: BUFx2 ahead of the    n/a                  +31.2, +17.9, +9.8
reset synchronizer, repair to a
30 ps setup margin
last round                         n/a                  nothing below target,
                                                        copied
=================================  ===================  ===================

The 850 MHz grade's worst path after the reroute was the stall counter's
carry into the top Gray bits, which the patch placed differently from
release 1.3 now that the changed cones hold more cells. The two repair
rounds took it to +31.3 ps.

The 1 GHz grade's first build (the round 2 database) ended with two
misses. Its own final checks read 52.3 ps of east port-register skew at SS
against the grade's 50 ps: the reset gates of ``in_ready`` and
``out_valid`` made the ``clk`` reset synchronizer's second stage a port
register of the east interface, clocked at 260.9 ps against 290.6 to
313.2 ps for the other east registers (sign-off's own port-skew figure,
which takes the registers differently, read 27.7 ps). Its sign-off read
+18.9 ps of setup at SS (``out_ready`` into an output FIFO entry's
clock-gate enable) against the target of +20, where the round's own
extraction had read +22.4 ps. A BUFx2 ahead of the synchronizer's clock
pin moves it by about 20 ps (reset paths from it keep over 110 ps of
setup). The delay stage (``flow/scripts/eco_skew.tcl``, for the 1 GHz grade
only) inserts it after the incremental global route has started, repairs
hold, then setup to a margin of 30 ps, then hold again, and routes the
block. A last round repairs only what still misses its targets, and found
nothing. Two earlier forms of the stage were tried on the same database
and dropped. The first inserted the buffer in a session of its own: its net
got no route guide and was left open, which sign-off's ``lvs`` found, and
``insert_buffer`` gave the buffer and its net one name, which the
scan-shift simulation's reader refused. The second repaired setup after
hold only, and the setup repair sped up ``out_ready``'s input buffer and left
hold on ``out_ready``'s other loads at -0.4 ps at FF.

Tests of the repair
===================

``make eco-repairs-check`` built the bench with its internal checks on the
RTL before the repair (the STALLS patch alone) and on the ECO's copy:

=========================================  ==========================================
Run                                        Before the repair
=========================================  ==========================================
``+case=power_up``, flops powered up at 1  in_ready 1 at d+6 while rst_reg_n is low
``+case=held_write``                       first beat accepted while ENABLE is 0 at
                                           the data path
``+case=lost_sample_clk``                  in_ready and out_valid 1 at an edge at
                                           which the clk reset acts
``+case=lost_sample_reg``                  first beat accepted while ENABLE is 0
``+case=overlap``                          a first beat at d+6, 24 edges after the
                                           fall of rst_reg_n, before the new write
``+case=enable_fall``                      a first beat at clk edge 5 after the fall
four-state check, ``rst_n`` first          14 unknown samples (``in_ready``)
=========================================  ==========================================

Every run and the four-state check passed on the repaired copy, with
power_up also from random flops and the whole test with seed 3. The
sign-off bench takes the cases in the ``+repairs=`` lists of its two
``+test=resets`` runs.

Sign-off
========

At 850 MHz, with the views committed, ``signoff run ... --record`` of the
ECO configuration ended ``SIGNOFF PASS``, 30 passed. At 1 GHz the
``--record`` run was started while the views were being written, so it
failed ``rebuilt`` alone (29 passed) and wrote its figures. With the views
and the figures committed, ``signoff run ... --release`` of each ECO
configuration on the same build ended ``SIGNOFF PASS``, 31 passed, with the
record compared and nothing open (excerpts ``r31_signoff_excerpt.txt``,
``r31_release_excerpt.txt``, ``r32_signoff_excerpt.txt`` and
``r32_release_excerpt.txt``; the release configurations' ``--release`` runs
in ``r31_release11_excerpt.txt`` and ``r32_release12_excerpt.txt``).

===============================  ==================  ==================
Sign-off figure                  850 MHz (r31)       1 GHz (r32)
===============================  ==================  ==================
setup at SS                      +31.3 ps (>= +25)   +31.2 ps (>= +20)
hold at FF, SS                   +9.1, +21.3 ps      +9.8 ps, +17.9 ps
power, workload at TT            57.81 mW            68.00 mW
static IR drop                   1.51%               1.75%
port-register skew at SS         50.0 ps (<= 58.8)   29.2 ps (<= 50)
own final checks, east skew      51.4 ps (<= 60)     30.2 ps (<= 50)
cells added, removed             832, 158            830 added
cells resized, moved             2, 0                157, 38, 0 (removed,
                                                     resized, moved)
nets rerouted                    28,448              29,587
router violations                0                   0
standard-cell area               7,662.8 um2         7,711.3 um2
coverage, lines and branches     100%, 100%          100 / 100%
===============================  ==================  ==================

Every own check and its bad input passed on both ECO builds: ``xcheck``
(both release orders) and ``xcheck-bad``, ``shift-sim`` and
``shift-sim-bad``, ``final-checks`` and ``final-checks-bad``,
``views-check`` and ``views-check-bad``, ``clock-insertion`` and
``clock-insertion-bad``, ``hold-buffers`` and ``hold-buffers-bad``, and the
constraint check ``ci-flow`` with ``ci-flow-bad`` on the final database.
The CI command, ``.ci/run`` on a clean clone of commit e5e262a with an empty
HOME, passed in 25 minutes beside the sign-off runs.

What is open
============

* Neither run was one ``make signoff`` from a clean checkout. The 1 GHz
  grade's stages after its second repair round were run in their committed
  form from that round's database, which the checkout had built before the
  stages existed (the round then wrote ``eco`` and was renamed ``eco_2``). A
  full ``make signoff`` of a clean checkout of the final commit has not
  been run.
* The lost first sample of a reset is seen only by the bench's internal
  build, and the power-up fault fails the two-state bench only from a start
  with every flop at 1.
* The released bench's two ``+test=resets`` runs fail on the release 1.4
  copy by design (``make eco-released-bench``, outside the build and CI).
* The held-wire route, the wrap of the count at 2^32 and the single run that
  catches the stall-stage fault stand as in release 1.3.
