r03: first routed database
==========================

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

===================================  ==========
Figure                               value
===================================  ==========
cells                                66,228
area (um2)                           13,364
utilization                          61%
setup WNS at SS after routing (ps)   -49.5
hold WNS after routing (ps)          +9.3
router violations                    0
===================================  ==========

The setup miss is the ``in_last`` to ``in_ready`` path of the older RTL
(-41.2 ps at placement). These figures come from the flow's own timing at
the end of the routing stage, not from sign-off, which had not run on this
database when the record was written.
