r06: make signoff from a clean checkout
=======================================

``make signoff`` ran in the checkout of run r06 (record ``r06_final.rst``). It
reran the ECO, final and GDS stages, whose script had changed, then the own
checks and the whole ``signoff run signoff/molonglo.toml``. It took 42 minutes
and ended ``make signoff failed: final-checks-bad signoff``. The verdict lines
are in ``r06_signoff_excerpt.txt``.

Own checks
----------

==================  =======================================================
Check               Result
==================  =======================================================
xcheck              XCHECK PASS, and its bad input fails (75 unknown samples)
check-floorplan     every item passes on the grid and placed databases, and
                    the bad floorplan is rejected
shift-sim           SHIFT PASS: chains 0 to 7 of 1,253 flops and chain 8 of 30
                    flush with no mismatch
shift-sim-bad       chain 3 with a bypassed flop fails alone, and chain 8
                    listed a cell short fails alone
final-checks        FINAL CHECKS PASS (table below)
final-checks-bad    failed: at a skew limit of 1 ps the register port, at
                    0.5 ps, still passed, so only 4 of the 6 skew items
                    failed. The bad limit is now 0.1 ps.
==================  =======================================================

Final checks on the extracted final database:

=========================  ================================================
Item                       Figure
=========================  ================================================
loop slack, lanes 0 to 7   +545.5, +513.5, +466.5, +487.7, +517.3, +520.3,
                           +480.5, +529.9 ps at SS
SLVT share                 8.79% of 66,750 cells (7.52% of the cell area)
utilization                60.99% (9,370.9 um2 of cells, 3,932.5 of macros)
west port registers        151, skew 23.4 ps at SS and 24.9 ps at FF, mean
                           insertion 314.4 ps at SS
east port registers        76, skew 23.9 ps at SS and 24.4 ps at FF, mean
                           insertion 305.7 ps at SS
register port registers    26, skew 0.5 ps at SS and 0.6 ps at FF
=========================  ================================================

Sign-off
--------

``SIGNOFF FAIL molonglo (not signed off): 18 passed``. Setup slack is
+16.6 ps at SS, on a staging SRAM's read data into ``block_float``, and
``in_last`` to ``in_ready`` has +31.9 ps. Hold slack is +1.7 ps at FF and
+10.5 ps at SS, over both modes. The workload run draws 63.3 mW, and static
IR drop is 1.38% on VDD and 1.25% on VSS. Clock slew is at most 47.4 ps at
TT, and the port registers of ``clk`` lie within 36.4 ps of their mean
arrival. Every check that run r04 could not run now runs.
rtl, equiv, structure, gatesim, power, mutants, coverage, bench and goals
pass.

Six checks failed only on rows of ``signoff/pending`` that nothing fails
under any more: crossings, parasitics, slack (three rows), power, ir and
clocks. Those rows are removed. The real misses were four:

* routing and drc: 4,431 corner-spacing and end-of-line errors on M2 to M6
  in the router's own rules, and 15,012 ``V1.M2.EN.2`` via enclosures with
  1,025 corner-to-corner spacings in the deck. In r04 both passed. The ECO
  stage had written its database after extracting parasitics, and extraction
  drops the router's patches from the database. From commit 7baa6e8 the stage
  copies the routed database when it has nothing to repair.
* lvs and drc, ``gds/wires``: 9 wire pieces of the database missing from the
  GDS. KLayout joins a wire that ends in a step of a few nanometres with no
  extension, and loses the extension of the segment before the step (its log
  says ``Joining path (or parts of it) because of short-edged begin or end
  segments``). From commit d2727a3 the stream drops such steps, which lie
  inside that extension. On r06's database the new stream gives no such
  warning.
* electrical: two pins of one 91-load net in the FIFO control at 0.3201 ns of
  slew at FF, against 0.32 ns. From commit d2727a3 ``repair_design`` after
  global routing keeps 10% of margin.
* record: no ``runs/signoff.csv`` yet.

Run r08 routed again from r06's clock-tree database with these fixes, and
run r09 finished r06's routed database with the fixed ECO and GDS stages.
