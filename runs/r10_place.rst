r10: first six-lane placement and clock tree
============================================

Run r10 was the first build of the six-lane RTL, before it was committed as
e64ab0f. It set the six-lane outline, showed that the staging SRAMs still stand
upright, and gave the cell counts that the specification's sizing first used.
Its routing was cut off when the session that ran it stopped, so it reached
the clock tree only.

Synthesis gave 51,971 cells with the six macros (8,262 flops), and the
floorplan came to 54.00% on a core of 200.016 x 99.360 um. The core is well
over the 86 um that upright staging SRAMs need, so the turned arrangement of
the plan was not tried. The loop of every lane met setup at placement with
about 500 ps to spare::

  lane        0      1      2      3      4      5
  loop slack  535.2  497.8  508.3  508.9  532.7  497.1   (ps, SS, placement)

============================  ============  ============
Figure                        placement     clock tree
============================  ============  ============
setup at SS                   +26.9 ps      +11.5 ps
hold at FF                    -15.3 ps (1)  +4.7 ps
hold buffers                  0             5,659
design area                   11,287 um2    11,969 um2
utilization                   57%           60%
============================  ============  ============

(1) Before the clock tree and before hold repair, so not a result.

At placement the database held 8,262 flops, 34 clock gates, 36,196 logic
cells, 3,955 inverters, 1,380 buffers, 177 tie cells, 2,796 taps and the six
macros. The clock report gave a skew of 213.8 ps, with the smallest
arrivals at the clock gates' own CLK pins, as in r06.

The committed RTL of e64ab0f synthesizes to 1,191 fewer cells with the same
flop count (run r11). The difference was not traced, and every figure of the
six-lane design in the documents comes from r11.
