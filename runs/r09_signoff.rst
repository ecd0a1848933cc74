r09: whole sign-off of the frozen RTL, recorded
===============================================

Run r09 is r06's routed database (record ``r06_final.rst``), finished again
with the fixed ECO and GDS stages: the ECO stage found nothing to repair and
copied the routed database, and the GDS stream found no short wire end to
drop. ``signoff run signoff/molonglo.toml -j 8 --record`` then ran on it in 21
minutes, beside every own check and its bad input. The verdict lines are in
``r09_signoff_excerpt.txt``, the final checks with the worst loop path in
``r09_final_checks.txt``, and the recorded figures in ``signoff.csv``.

``SIGNOFF OPEN molonglo (not signed off): 27 passed; open: electrical``

The one open check is electrical: two pins of one 91-load net in the FIFO
control at 0.3201 ns of slew at FF, against 0.32 ns, in both modes. It
stands in ``signoff/pending``. Run r08 tried to split the net at routing and
made 1,215 pins worse (record ``r08_route.rst``).

Against r06, the misses of the ECO stage and the GDS stream are gone:

=====================  =============================  ==================
Check                  r06                            r09
=====================  =============================  ==================
routing                4,431 corner-spacing and EOL   pass, 6 of 6
drc                    16,037 markers, 9 wire pieces  pass, 3 of 3
lvs                    9 wire pieces missing          pass, 7 of 7
electrical             2 pins at FF                   2 pins at FF (open)
=====================  =============================  ==================

Main figures
------------

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
setup slack, worst mode and corner     +16.6 ps (func, SS)
``in_last`` to ``in_ready``            +31.9 ps at SS
hold slack, worst mode and corner      +1.7 ps (FF, both modes)
loop slack per lane at SS              +466.5 ps (lane 2) to +545.5 ps
clock slew at TT                       47.4 ps at most
port registers of ``clk``              within 36.4 ps of the mean
static IR drop                         1.38% on VDD, 1.25% on VSS
power in the workload run              63.3 mW at TT
wire length, vias                      297,123 um, 639,399
cells as placed                        66,750, 61.4% of the core
=====================================  ==============================

Own checks
----------

xcheck, check-floorplan, shift-sim and final-checks pass, and each of their
bad inputs fails as it must (``make`` of each target and its ``-bad``
target, all with exit 0). The shift simulation flushes chains 0 to 7 of
1,253 flops and chain 8 of 30 with no mismatch.

What was not run
----------------

The run started from r06's routed database rather than from synthesis. The
clean build from an empty checkout to GDS is r06 itself, and ``make signoff``
ran there to a verdict (record ``r06_signoff.rst``). The ECO stage's repair
branch has not run on this RTL, because no run needed it.
