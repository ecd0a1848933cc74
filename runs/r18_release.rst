r18: release 1.1, one make signoff of a clean checkout
=======================================================

Run r18 is the verdict of release 1.1. It was cloned at commit 4c83cb8 into an
empty ``build/`` beside the locked limits, and ``make signoff JOBS=12`` ran
once, with the flow on 8 threads as always. While it was in detailed routing,
commit eeb4c3b added the figures of run r17's sign-off with ``--record``
(``runs/signoff.csv`` and its excerpt, nothing else), and the clone was
fast-forwarded to it, so the sign-off step judged a clean checkout of
eeb4c3b. The stages read no file that the commit changed. The run took 115
minutes: synthesis to GDS, the views, the picture, the cell-count, clock and
hold-cell reports, every own check with its bad input, and the sign-off
command. Then ``signoff run signoff/molonglo.toml --release`` judged the same
build into its own folder in 10 minutes. Both ended ``SIGNOFF PASS``::

  FINAL CHECKS PASS
  VIEWS CHECK PASS
  VIEW SDC CHECK PASS
  views-check rejected every bad input
  final: 1000 hold cells against at most 2844, 102.1 um2 against at most 207.3
  hold-buffers rejected every bad input
  PASS  rebuilt      14 of 14 items passed
  PASS  goals        9 of 9 items passed
  PASS  faults       9 of 9 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS molonglo: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS molonglo: 31 passed; not applicable: frozen, antenna, levels   (--release)

Every check's line is in ``r18_signoff_excerpt.txt`` and
``r18_release_excerpt.txt``. The flow repeats exactly at 8 threads: the
scan list and hold cells at the clock tree, the ECO logs of both rounds and
the GDS equal those of run r17, and the 14 committed views, made from r17's
build under this run's name, were rebuilt byte for byte.

=========================================  ================  ================
Figure                                     r16 (1.0)         r18 (1.1)
=========================================  ================  ================
hold cells at final (hold-buffers)         5,688, 414.7 um2  1,000, 102.1 um2
standard cells at final                    55,935            51,251
standard-cell area (``cell_area_um2``)     7,865.2 um2       7,553.5 um2
power, workload at TT                      58.14 mW          57.77 mW
setup at SS, func                          +34.9 ps          +36.0 ps
in_last to in_ready at SS                  +63.7 ps          +64.0 ps
hold at FF, func and shift                 +7.3, +8.6 ps     +9.0, +9.0 ps
hold at SS, func and shift                 +15.2, +15.2 ps   +14.4, +14.4 ps
worst loop slack per lane at SS            +436.4 ps         +432.9 ps
latency, spread                            39 cycles, 0      39 cycles, 0
cycles per block times LANES               16.000            16.000
static IR drop, VDD and VSS                1.51%, 1.27%      1.51%, 1.27%
SLVT share                                 8.82%             9.63%
worst slew at SS                           252.3 ps of 320   264.2 ps of 320
mutants, control                           27 of 30, 20/20   27 of 30, 20/20
coverage, lines and branches               100%, 100%        100%, 100%
GDS SHA-256                                8e78116d...       07c62f4d...
                                           ec704941          ecb79b8
=========================================  ================  ================

The loop slacks of the six lanes are +466.8, +432.9, +469.4, +478.8, +507.8
and +470.2 ps. The port-register skew of ``clk`` at SS is 53.5 ps against its
58.8 ps bound, as in release 1.0. The view SDCs put the reference pins of the
functional mode within 0.013 ps of the mean arrival, and those of the shift
mode 2.45 ps (TT) and 2.32 ps (FF) off it, since in shift the mean counts only
the ungated flops. The model arcs lie 0.56 to 1.23 ps over flat derated
timing (late) and 1.02 to 1.39 ps under it (early), inside the 2 ps band.

Not done: the release run reads the same build as the ordinary run, and
neither was repeated on a second build. LANES 7 and 8 were linted only, as in
CI.
