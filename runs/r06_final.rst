r06: the frozen RTL from a clean checkout to GDS
================================================

Run r06 built the block with ``make gds`` in a fresh checkout with an empty
``build/``, from the frozen RTL (commit 5054200). The flow scripts were those of
commit fd3545f for every stage. The ECO stage found nothing to repair. Later,
``make signoff`` in the same checkout reran the ECO, final and GDS stages,
because the ECO script had changed since, and then ran the own checks and the
whole sign-off (record ``r06_signoff.rst``).

Stages
------

=================  =========  =========  ========  ========  ==========  ==========
Stage              Setup SS   Hold FF    Cells     Area      Time        Note
                   (ps)       (ps)                 (um2)     (minutes)
=================  =========  =========  ========  ========  ==========  ==========
synthesis          n/a        n/a        59,150    11,690    about 5     (1)
placement          +41.0      n/a        n/a       12,432    about 10    (2)
scan stitch        n/a        n/a        n/a       12,424    1           (3)
clock tree         +1.3       +7.8       n/a       13,356    6           (4)
global route       +1.6       +9.4       n/a       13,392    about 20    (5)
detailed route     n/a        n/a        n/a       13,392    35          (6)
extracted, final   +16.6      +1.2       n/a       13,392    2           (7)
=================  =========  =========  ========  ========  ==========  ==========

(1) Liberty areas, macros included. The floorplan counts the macros by their
outlines, 11,770 um2 in all, and gives a core of 210.384 x 103.680 um at
53.96%. (2) Before the clock tree and hold repair, with estimated wires.
(3) Nine chains, eight of 1,253 flops on ``clk`` and one of 30 on ``clk_reg``.
(4) 7,909 hold buffers, most of them on the scan links from QN to SI.
(5) After repair on global-route parasitics. Before it, setup read -21.8 ps
and hold -0.2 ps. No overflow on any layer. (6) 0 violations, 639,399 vias,
0 antenna violations. (7) Parasitics extracted by OpenROAD, read for each
corner. Hold is +10.5 ps at SS and setup +109.3 ps at FF.

The figures of the flow's own timing are close to sign-off's, which extracts
again and reads each mode and corner in its own session (see
``r06_signoff.rst``).

Congestion after global route, from the flow's report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              337763        150240           44.48%             0 /  0 /  0
  M3              609143        220017           36.12%             0 /  0 /  0
  M4              515191         73037           14.18%             0 /  0 /  0
  M5              537387         45008            8.38%             0 /  0 /  0
  M6              428213         18875            4.41%             0 /  0 /  0
  M7              458406          2254            0.49%             0 /  0 /  0
  Total          2886103        509431           17.65%             0 /  0 /  0

Clock tree
----------

At the tree stage the flops behind the 46 clock gates were clocked at 345 to
390 ps on average per gate at SS, the free flops at 390 ps on average and the
SRAMs at 426 ps. The SRAM buffers hang beside the nearest register leaf. Their
read paths were the worst setup paths at the tree stage, from the staging
SRAMs into ``block_float``, and they met timing after routing.

Run r07 restarted from r06's stitched database with the SRAM buffers fed one
level higher. It needed fewer hold buffers and had more setup margin at global
route, and was stopped there once r06 had met timing on extracted parasitics.

==========================  ==========  ==========
Figure                      r06         r07
==========================  ==========  ==========
hold buffers at the tree    7,909       6,986
setup SS at the tree        +1.3 ps     +3.5 ps
setup SS at global route    +1.6 ps     +7.0 ps
hold at global route        +9.4 ps     +10.0 ps
==========================  ==========  ==========

What was not run here
---------------------

The ECO stage had nothing to do in this run, so its repair and reroute branch
has run only on a test copy of the run r03 database. That test found the
router rerouting every guided net over the kept wires, which is why the stage
now removes every signal wire before its detailed route. The new branch has
not been run on a routed database yet.
