r22: release run of release 1.2, the 1 GHz grade
================================================

Run r22 is one ``make signoff-1ghz JOBS=12`` of a clean checkout of commit
6d00f2b, the release content (run r20's flow, the grade's committed views
and its recorded figures), followed by ``signoff run
signoff/molonglo_1ghz.toml --release`` on the same build. The clean checkout
synthesized the one netlist in the 850 MHz grade's folder, copied it to
``build/1ghz`` and built the grade to GDS on 8 threads, then ran the views,
the picture and the reports, every own check with its bad inputs, and the
sign-off command. It took 129 minutes, the flow and the own checks of part of
it beside the 850 MHz grade's run r21 and a CI run on the same machine.

Build
-----

The flow repeated run r20 exactly: the same slacks at every stage (+30.0 ps
setup and +3.3 ps hold before the ECO, one ECO round, +27.4 ps and +7.7 ps
after it), and the same final netlist and GDS::

  4f207c387ef5aeabf40f237e0f07d83d6ac4ef66ab792d9088693ae33141b2b4  final.gds
  9e9e4049db80a8e0dd4e70cea154d410b8cc999cfc2093ee3c56a1e540c30b98  final.v

Own checks
----------

All passed, and every bad input failed as it must: xcheck (and its run
without a reset), check-floorplan (54.05% at floorplan), shift-sim (each of
the broken, short and reclocked chains failed alone), final-checks (FINAL
CHECKS PASS; the tight limits, the lane counts and the slow loops each
failed), views-check and view-sdc-check (VIEWS CHECK PASS, VIEW SDC CHECK
PASS; every spoiled view failed for its fault alone), clock-insertion
(port registers within 30.4, 25.3 and 23.6 ps of the mean at SS, TT and FF)
and hold-buffers (829 hold cells and 84.6 um2 against 2,844 and 207.3).

Sign-off
--------

The ordinary run ended ``SIGNOFF PASS molonglo_1ghz: 31 passed``, with the
lock, 14 of 14 rebuilt items (the grade's 13 views and release 1.1's
abstract), 9 of 9 faults, 12 of 12 goals and 23 of 23 figures within the
record of run r20 (excerpt ``r22_signoff_excerpt.txt``). Then
``signoff run signoff/molonglo_1ghz.toml --release`` on the same build
ended ``SIGNOFF PASS molonglo_1ghz: 31 passed`` too, in 10 minutes, with no
open item (excerpt ``r22_release_excerpt.txt``).

Figures: setup +27.4 ps at SS, ``in_last`` to ``in_ready`` +38.4 ps, hold
+7.7 ps at FF and +16.7 ps at SS in both modes, port skew 30.4 ps, power
67.95 mW, throughput 12.0 GB/s, static IR drop 1.76% on VDD and 1.48% on
VSS, standard-cell area 7,602.4 um2 in 51,854 cells, latency 39 cycles with
spread 0, 0 router violations.
