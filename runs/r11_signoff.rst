r11: the six-lane design from a clean checkout, and the ECO repair branch
=======================================================================

Run r11 built commit 680b285, whose RTL is the frozen six-lane RTL of
e64ab0f, from a clean checkout. It set the outline, the cell counts and the
recorded sign-off figures, and it found two faults in the scripts, both now
fixed.

Synthesis gave 50,774 standard cells (6,693 um2, 8,262 flops) beside the six
macros, and the floorplan came to a core of 197.856 x 99.360 um at 54.05%.
The stages took about 30 minutes on 8 threads to the routed database, 13 of
them in detailed routing.

==============================  ==========  ==========  ============  ============
Figure                          placement   clock tree  global route  routed (1)
==============================  ==========  ==========  ============  ============
setup at SS (ps)                +27.6       +27.6       +1.1          +2.7
hold at FF (ps)                 n/a (2)     +4.2        +7.1          +4.7
hold buffers                    0           5,982       6,367         6,367
standard cells                  49,084      56,227      56,614        56,614
router violations               n/a         n/a         n/a           0
==============================  ==========  ==========  ============  ============

(1) On the flow's extraction, which gave the same setup and hold slack as
sign-off (2.746 and 4.711 ps). (2) Before the clock tree and hold repair.

Cells by class (``make cell-counts``). Taps, fill and macros are left out of
the standard-cell count.

==============  =========  ==========  ==========
Class           placement  clock tree  final
==============  =========  ==========  ==========
flops           8,262      8,262       8,262
clock gates     34         34          34
logic           35,147     35,262      35,262
inverters       3,948      3,948       3,948
buffers         1,524      1,533       1,535
tree buffers    0          1,199       1,199
hold buffers    0          5,982       6,367
tie cells       169        7           7
taps            2,796      2,796       2,796
standard cells  49,084     56,227      56,614
==============  =========  ==========  ==========

The tree buffers are 838 buffers and 361 inverters of the two trees. The tie
cells fell from 169 to 7 in the clock-tree stage, and the cause was not
traced. As placed the design has 49,084 standard cells, 1.8% under
the planned 50,000, so the planned size stands.

Faults found
------------

The ECO stage crashed in ``sta::max_fanout_violation_count``
(``sta::CheckFanouts::check``, signal 11) on the routed database, before it
had judged anything. It now counts slew, load and fanout misses from
``report_check_types`` instead, and the final checks do the same. The final
checks' bad input with tight limits then stopped at a fanout line with an
empty slack column, which the parser now reads.

Sign-off
--------

With both fixed, r11's database was signed off with the new testbench and
``--record``, which wrote ``runs/signoff.csv``::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS molonglo: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Two pins at 0.3201 ns of slew at FF had kept r09 open. Here the worst slew is
0.2648 ns at SS and 0.2368 ns at FF, against 0.32 ns, because placement,
clock-tree and routing repair now keep a 10% slew and load margin. The 91-load
FIFO control net is gone. The largest fanout left is 86 loads, on a placement
buffer. The lock was not compared, because the checkout had no copy of the
locked limits beside it. Run r12 compares it.

Setup has 2.7 ps of margin at SS, on a staging SRAM read into block_float, and
static IR drop on VSS is 2.80% against 3% next to FIFO bank 1. Both pass with
little to spare, and neither was worked on.

ECO repair branch (run r11e)
----------------------------

The ECO stage found no miss on r11's database and copied it unchanged. To run
its repair branch once on the six-lane design, a copy of r11's routed database
went through the stage again with ``ECO_REPAIR=1`` on 4 threads::

  Before ECO, corner slow: setup WNS 2.7 ps, hold WNS 11.4 ps
  Before ECO, corner fast: setup WNS 124.9 ps, hold WNS 4.7 ps
  [INFO RSZ-0032] Inserted 2 hold buffers.
  [INFO RSZ-0098] No setup violations found
  ECO: 5 cells new or changed
  [INFO DRT-0199]   Number of violations = 0.
  After ECO, corner slow: setup WNS 3.9 ps, hold WNS 11.4 ps
  After ECO, corner fast: setup WNS 125.0 ps, hold WNS 4.0 ps
  After ECO: 0 slew, load and fanout violations at either corner

Hold repair works to a 5 ps margin, so it buffered the two endpoints below
it. The stage then destroyed every signal wire and routed the whole design
again from the incremental guides, which took 30 minutes on 4 threads and
ended with no violation. The finish and GDS stages then ran on it, and the
sign-off's layout and timing groups passed::

  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PARTIAL molonglo (not signed off): 9 passed; not run: lock, design, bench, ...

  setup/func/SS  0.003899 ns, staging SRAM rd_out[56] to u_block_float.raw_exponent[1]
  hold/func/FF   0.00396 ns, lane 3 plane_length[29] to u_line_stager.input_data[100]/SI

The repaired database matched the flow's own figures within 0.1 ps. The
bench, power, IR drop and the other groups were not run on it. Its result was
not handed on, because r11's own database already met every target.
