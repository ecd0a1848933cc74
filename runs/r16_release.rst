r16: release 1.0, one make signoff of a clean checkout
=======================================================

Run r16 is the verdict of release 1.0. Commit dbc5b74, which holds the
FIFO-bank straps and the ECO hold target of run r15, the views, the bench
faults and r15's recorded figures, was cloned beside the locked limits into
an empty ``build/``, and ``make signoff`` ran once on 8 threads: synthesis to
GDS, the views, the picture, the cell-count and clock-balance reports, every
own check with its bad input, and the sign-off command. It took 86 minutes,
beside a second build of the same commit (run r16b). Then ``signoff run
signoff/molonglo.toml --release``, which allows nothing open, judged the same
build into its own folder in 11 minutes. Both ended ``SIGNOFF PASS``::

  FINAL CHECKS PASS
  final checks rejected every bad input
  VIEWS CHECK PASS
  views-check rejected every bad input
  clock insertion rejected every bad input
  PASS  rebuilt      5 of 5 items passed
  PASS  faults       9 of 9 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS molonglo: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS molonglo: 31 passed; not applicable: frozen, antenna, levels   (--release)

Every check's line is in ``r16_signoff_excerpt.txt`` and
``r16_release_excerpt.txt``. The flow repeats exactly at 8 threads, so every
database and figure of r16 equals that of r15 (record ``r15_margins.rst``),
and the committed views, made from r15's database, are rebuilt equal. The ECO
stage repaired hold as in r15 (288 endpoints, hold at FF from +3.2 to +7.0 ps
on the flow's extraction).

=========================================  ================================
Figure                                     r16
=========================================  ================================
setup at SS, func                          +34.9 ps, u_line_stager
                                           issued_keep[1] to block_float
in_last to in_ready at SS                  +63.7 ps
hold at FF, func and shift                 +7.3 ps, +8.6 ps
hold at SS, func and shift                 +15.2 ps, +15.2 ps
worst loop slack per lane at SS (ps)       +467.9, +436.4, +470.9, +485.5,
                                           +481.6, +474.1
latency, spread                            39 cycles, 0
cycles per block times LANES               16.000 (WIDTH 512 and WIDTH 8)
slew and load, worst at SS                 252.3 ps of 320, 14.6 fF of 23.0
power, workload at TT                      58.14 mW (39.7 mW in the SRAMs)
static IR drop                             1.51% VDD, 1.27% VSS
mutants                                    27 of 30, control 20 of 20
bench faults                               9 of 9 caught
coverage                                   100% lines, 100% branches
standard cells, final                      55,935 (5,688 hold buffers)
GDS SHA-256                                8e78116d...ec704941 (r16, r16b,
                                           r15 alike)
=========================================  ================================

Second build
------------

Run r16b cloned the same commit into its own empty ``build/`` and ran ``make
gds`` at the same time, on 8 threads (58 minutes). Its GDS equals r16's::

  8e78116d9dd237f84090fac148f1bbdcf1a4d6b6fd808107dbd1a3c3ec704941  r16/build/flow/results/final.gds
  8e78116d9dd237f84090fac148f1bbdcf1a4d6b6fd808107dbd1a3c3ec704941  r16b/build/flow/results/final.gds

Before commit dbc5b74 the GDS writer put the time of writing into the file,
and two builds could not match. The first start of r16 and r16b, on the
commit before, was stopped at placement when that was seen.

Tie cells
---------

The cell counts now include the stitched database, which shows where the tie
cells go::

  == place     tie  169    7.4 um2
  == stitch    tie    7    0.3 um2

Scan swap ties the SI pin of all 8,262 scan flops to one tie net, and the
placer's tie split gives each 10 um square its own tie cell (place log:
``Tie scan_tie_low: 162 tie cells``). The stitch connects every SI pin to its
chain, so those 162 cells drive nothing, and its clean-up removes them (stitch
log: ``Tie cells removed: 162``). The seven that remain come from synthesis.
Four TIEHI hold the write masks of the FIFO banks high and three TIELO hold
the 18 unused ``reg_rdata`` bits low. The clock-tree stage removes no tie
cell, although the earlier counts, which skipped the stitch, made it look so.

Clock reports
-------------

The clock-balance and clock-insertion reports come from r16's own database
(``make clock-balance`` and ``make clock-insertion`` in ``make signoff``).
Gated flops arrive 15 ps before free ones at SS on average, and the clock
insertion delays are in the integration notes.

Not done: the release run reads the same build as the ordinary run, and
neither was repeated. LANES 7 and 8 were linted only, as in CI.
