r08: routing again with a slew margin and a fanout limit
========================================================

Run r08 restarted from run r06's clock-tree database to mend r06's sign-off
misses: the ECO stage now copies the routed database instead of writing it
after extraction, the GDS stream keeps short wire ends, and the repair after
global routing got a 10% slew and load margin. With the margin alone the
repair did exactly what r06's did (``Found 1 slew violations``), because the
flow's own extraction puts r06's 91-load FIFO control net well inside the
limit. That first attempt was stopped in detailed routing, and the stage got
``set_max_fanout 64`` as well.

The fanout limit split 53 nets with 63 buffers at global route::

  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0035] Found 53 fanout violations.
  [INFO RSZ-0038] Inserted 63 buffers in 53 nets.

Routing ended with 0 violations and met timing on the flow's extraction
(setup +13.4 ps at SS, hold +0.9 ps at FF, no ECO needed), and the GDS stream
found no short wire end to drop. Sign-off's electrical check then failed
far worse than in r06::

  fail slew/func/SS: 1215 pins over; worst place4325/A 0.4414 ns (at most 0.32)
  fail slew/func/TT: 47 pins over; worst place4325/A 0.3394 ns (at most 0.32)

The split had put BUFx2 cells in front of 64 loads each (``fanout12565``
drives ``place4325`` and 63 other pins), and nothing repaired their slew
afterwards. The flow's own final report shows the same pins, so the flow
could have caught this. The sign-off run was stopped after electrical, and
the other checks were not run on r08.

The routing stage went back to r06's repair. r06's database was finished
again with the fixed ECO and stream stages (run r09, record
``r09_signoff.rst``). A fanout limit belongs in placement, where
``repair_design`` sizes the buffers it inserts, and needs a slew check of the
flow at both corners after routing. Neither is done yet.

=========================  ==========  ==========
Figure                     r06         r08
=========================  ==========  ==========
setup SS, flow extraction  +16.6 ps    +13.4 ps
hold FF, flow extraction   +1.2 ps     +0.9 ps
router violations          0           0
pins over slew, sign-off   2 (FF)      1,215 (SS)
=========================  ==========  ==========
