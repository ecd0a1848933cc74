r02: placement at 1.176 ns on the designed floorplan
====================================================

The RTL of commit 737702d was synthesized by ORFS with the project's settings
(59,292 cells with 10,054 flops and 46 clock gates, 7,897 um2 of standard cells
and 11,829 um2 with the macros, 13.7% SLVT) and taken through the project's
floorplan, grid, scan swap and placement stages (``make place`` at commit
fd2a1f2). The die is 215.6 um by 108.0 um, the core 211.2 um by 103.7 um, at
54.0% starting utilization. After placement and repair there are 56,870 cells
and 3,022 taps, 8,471 um2 of standard cells, 57% of the core, with 8.8% of the
cells SLVT. The picture is ``layout.png``: the staging SRAMs stand at the west edge,
the FIFO banks at the east edge, and the lanes fill the middle.

Timing at the slow corner is within 5 ps of the period. Every lane's bit-plane
loop has about 500 ps to spare (worst 497 ps, lane 5), so the loop is not what
sets the clock here. The worst path is the port-to-port path from ``in_last``
to ``in_ready``, which the stager needs so that a tensor's last beat can be held
without losing the constant latency. Its budget is what the two 470 ps port
delays leave, 236 ps less the uncertainty.

::

  Corner slow: setup WNS -4.6 ps, TNS -4.6 ps; hold WNS 21.2 ps, TNS 0.0 ps
  Corner fast: setup WNS 80.7 ps, TNS 0.0 ps; hold WNS -15.2 ps, TNS -663.9 ps

An earlier placement of the same flow, from the RTL before commit 737702d, had
-41.2 ps on the same path, where synthesis had merged ``in_last`` into seven
levels of the stager's ready logic. The stager now forms the two ready terms
from flops and lets ``in_last`` enter last, and the path fell to -4.6 ps.

=============================  =========  =========
Figure                         before     after
=============================  =========  =========
setup WNS at SS (ps)           -41.2      -4.6
worst lane loop slack (ps)     478.2      497.0
hold WNS at FF (ps)            -15.5      -15.2
=============================  =========  =========

Hold at FF is before the clock tree and hold repair. It misses at the SRAMs'
write-data pins, which need about 50 ps of hold. The remaining setup miss
and the port paths are left to the clock tree stage, where the port budgets are
taken from the mean clock arrival. The report lines are in
``r02_place_timing.txt``.
