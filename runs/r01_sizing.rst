r01: first synthesis and the lane count
=======================================

The first synthesis of the full RTL with eight lanes gave 60,833 cells and
11,860 um2 including the six macros (3,850 um2), with 10,042 flip-flops. After
the stager and FIFO changes that followed, the same settings give 59,292 cells
and 11,829 um2 (run r02). Both figures are well above the plan's estimate of
about 42,000 cells and 4,600 um2 of standard cells.

To see what the lane count moves, one lane was synthesized alone with Yosys's
generic cells: 3,136 of the 48,191 generic cells of the whole design, so about
52% of the design sits in the eight lanes. At the kit's mapping ratio
(59,218 / 48,191, from a synthesis of the same RTL) one lane is about 3,900 cells.

===========  =====================  ===========================
LANES        cells at synthesis     estimate as placed (+10%)
===========  =====================  ===========================
8 (built)    59,292 (measured)      about 65,000
7            about 55,300           about 61,000
6            about 51,400           about 56,500
===========  =====================  ===========================

Six lanes would come nearest the planned 50,000 cells as placed. We keep eight
for now, because the fixed 16-cycle frame that paces the stager and the lanes
below eight lanes is not built, and eight lanes are what gives the required one
block every 2 cycles. The lane count is listed as open in signoff/pending under
the key ``sizing``, with these figures.

Nothing else was measured here. The per-lane share rests on a generic-cell
synthesis, not on the kit's mapping of one lane.
