r12: one make signoff of a clean checkout, SIGNOFF PASS
=======================================================

Run r12 was the first verdict of the six-lane design from a clean checkout.
Run r14 later repeated it after the SRAM clock change of run r13, and r14's is
the verdict that the README reports. Commit 827d0e8 was cloned
beside the locked limits, ``build/`` was an empty folder, and ``make signoff``
ran once on 8 threads: synthesis to GDS, every own check with its bad input,
and the sign-off command. It took 43 minutes, 26 of them to the GDS.

::

  FINAL CHECKS PASS
  final checks rejected every bad input
  shift-sim-reclocked: the bench failed chain 5 alone
  PASS  lock         2 of 2 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS molonglo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check's line is in ``r12_signoff_excerpt.txt``. The flow repeats
exactly at 8 threads, so every database, report and figure of r12 equals that
of run r11, and the sign-off's record check compared the figures that r11
wrote. The ECO stage found nothing to repair and passed the routed database
on unchanged.

=========================================  ================================
Figure                                     r12
=========================================  ================================
setup at SS, func                          +2.7 ps, staging SRAM rd_out[56]
                                           to u_block_float.raw_exponent[1]
in_last to in_ready at SS                  +63.5 ps
hold at FF, func and shift                 +4.7 ps, packer to FIFO bank 0
hold at SS                                 +11.4 ps
worst loop slack per lane at SS (ps)       +470.7, +428.3, +477.3, +480.7,
                                           +481.4, +471.4
latency, spread                            39 cycles, 0
cycles per block times LANES               16.000 (WIDTH 512 and WIDTH 8)
in_ready first held in a long stall        stall edge 682 (WIDTH 8), 1131
                                           (WIDTH 512)
slew and load, worst at SS                 0.2648 ns of 0.32, 13.92 fF of
                                           23.04
power, workload at TT                      58.25 mW (39.7 mW in the SRAMs)
static IR drop                             2.46% VDD, 2.80% VSS
mutants                                    27 of 30, control 20 of 20
coverage                                   100% lines, 100% branches
standard cells, final                      56,614 (6,367 hold buffers,
                                           1,199 tree cells)
=========================================  ================================

Clock balance
-------------

``make clock-balance`` on the final database and its parasitics gives the
clock arrival of the 7,213 gated and 1,019 free flops of ``clk``::

  Class        Flops    SS min   SS mean    SS max    FF min   FF mean    FF max
  free          1019     306.1     320.3     369.9     150.4     158.6     191.5
  gated         7213     286.6     327.2     350.4     140.1     163.3     176.5

  Worst 200 endpoints, setup at SS: launch-capture class, count, worst slack, skew range (ps)
    free-free       104  worst   147.49  skew    -52.9 to    -47.1
    free-gated       16  worst    91.25  skew     -8.4 to      5.0
    gated-gated      61  worst    77.08  skew    -23.8 to     10.0
    port             95  worst    63.55  skew      0.0 to      0.0
    sram-gated       16  worst     2.75  skew      4.9 to     11.3

  Worst 200 endpoints, hold at FF: launch-capture class, count, worst slack, skew range (ps)
    free-gated        3  worst     7.57  skew      1.6 to     16.9
    free-sram        13  worst     7.53  skew     -0.8 to     39.7
    gated-free        9  worst     5.93  skew     -4.3 to     20.8
    gated-gated     149  worst     4.72  skew    -12.0 to     26.1
    gated-sram       26  worst     4.71  skew     29.3 to     32.2
    port             75  worst    12.01  skew      0.0 to      0.0

The early gated flops of r06 are gone. With the branches balanced by level,
the gated flops now arrive 7 ps after the free ones at SS on average, and the
worst setup paths, from a staging SRAM into gated registers, gain 5 to 11 ps
from their skew. Paths between free and gated flops keep at least 91 ps of
setup slack, and their worst hold slack (5.9 ps) is close to that of paths
between two gated flops. The difference therefore costs no margin, and the
tree was not changed.

Left alone
----------

* Setup at SS has 2.7 ps of margin on the staging SRAM read path, whose SRAM
  has only a typical timing view. The path shows the SRAM clocked 45 ps after
  the capturing block-floating register, because its clock buffer hangs from
  the same net as a leaf buffer and adds a level. Run r13 moved it.
* Static IR drop on VSS is 2.80% against 3%, at FIFO bank 1 in the north-east
  corner, where the macros draw most of the current. It passes, and the grid
  was not changed.
* The ECO stage copies the routed database with its date when nothing needs
  repair, so each later make of a downstream target ran the one-minute stage
  again, with the same result. The stage's make rule now touches its
  database. The rule is not part of any stage's content stamp, so no result
  changes.
* In r12 the final checks printed the database's path through the build
  link, as ``../../var/cache/...``. The script now keeps the link, and
  ``r12_final_checks.txt`` is its report on r12's database, with the same
  figures and verdict as in the run.
