r14: the verdict, one make signoff of a clean checkout
======================================================

Run r14 is the verdict that the README reports. Commit 6d4e7a6, with the SRAM
clock change of run r13 and r13's recorded figures, was cloned beside the
locked limits into an empty ``build/``, and ``make signoff`` ran once on 8
threads: synthesis to GDS, every own check with its bad input, and the
sign-off command. It took 41 minutes.

::

  FINAL CHECKS PASS
  final checks rejected every bad input
  PASS  lock         2 of 2 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS molonglo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check's line is in ``r14_signoff_excerpt.txt``. The flow repeats
exactly at 8 threads, so every database and figure of r14 equals that of r13
(record ``r13_clock.rst``), and the ECO stage found nothing to repair.

=========================================  ================================
Figure                                     r14
=========================================  ================================
setup at SS, func                          +32.5 ps, u_line_stager
                                           issued_keep[1] to block_float
in_last to in_ready at SS                  +63.7 ps
hold at FF                                 +3.2 ps, packer to FIFO bank 3
hold at SS                                 +4.6 ps
worst loop slack per lane at SS (ps)       +467.1, +434.2, +472.7, +484.0,
                                           +485.0, +475.0
latency, spread                            39 cycles, 0
cycles per block times LANES               16.000 (WIDTH 512 and WIDTH 8)
in_ready first held in a long stall        stall edge 682 (WIDTH 8), 1131
                                           (WIDTH 512)
slew and load, worst at SS                 0.2524 ns of 0.32, 14.3 fF of
                                           23.04
power, workload at TT                      58.11 mW (39.7 mW in the SRAMs)
static IR drop                             2.45% VDD, 2.79% VSS
mutants                                    27 of 30, control 20 of 20
coverage                                   100% lines, 100% branches
standard cells, final                      55,649 (5,402 hold buffers)
=========================================  ================================

The clock balance of gated and free flops, from r13's identical database, is
given in the specification (Clock trees). Gated flops arrive 15 ps before free
ones at SS on average. The worst setup path gains 9.5 ps from its skew, and
gated-to-free hold paths that lose up to 31 ps are covered by hold repair.

Not done: the clock-balance and cell-count reports were made on r13's database
rather than r14's, because the two are the same build. Hold at FF (3.2 ps) and
IR drop on VSS (2.79% of 3%) pass with little margin and were not worked on.
