r20: the 1 GHz grade closed in one run
======================================

Run r20 built the 1 GHz grade to GDS with ``make GRADE=1ghz gds`` from the
flow of commit 2a41923 (later commits before it changed only documents and
the sign-off configuration's goals), on 8 threads. Synthesis was release
1.1's: the one synthesis that both grades share, whose netlist equals run
r18's byte for byte. The grade's settings (``flow/grades/1ghz.tcl``) repair
setup to +20 ps at placement, after the tree, at global route and in the ECO,
and balance the port registers after the tree as in run r19b. It took
61 minutes: the clock-tree stage 3.6, routing 24.4, the ECO's first round
23.5 (its second round found nothing below target and copied the database),
finish and GDS 1.8.

Stage by stage
--------------

==================  ==========  ===========  ===========  ====================
Stage               Setup SS    Hold FF      Cells        Notes
==================  ==========  ===========  ===========  ====================
placement           +18.1       n/a          49,472       11,236 um2, 57%
clock tree          +19.5       +8.2         51,488       714 hold cells
global route        +16.0       +10.0        n/a          0 overflow
detailed route      +30.0       +3.3         51,788       0 violations
ECO round 1         +27.4       +7.7         51,854       100 cells changed
final (sign-off)    +27.4       +7.7         51,854       0 router violations
==================  ==========  ===========  ===========  ====================

Slack in ps at SS (setup) and FF (hold), from each stage's log; from
detailed route on, on the flow's extracted parasitics. Cells are standard
cells with taps, without fill.

The balancing step took the same two buffers out of the ungated tree's delay
chain as in run r19b, and moved no register. After routing the port
registers lie within 30.4 ps of the mean of all ``clk`` registers at SS
(``make clock-insertion``, and sign-off's clocks check reads the same)::

  Corner  Clock    Sinks      Count     Mean    Worst
  SS      clk      ports        249    288.0     30.4   (u_out_fifo.overflow_data[124])
  TT      clk      ports        249    210.9     25.3
  FF      clk      ports        249    168.2     23.6

One endpoint is left below +30 ps at SS, the exponent maximum into the
alignment (``make endpoint-profile PROFILE_STAGE=final PROFILE_BOUND=30``)::

  Endpoint profile, final, slow corner, extracted (final.spef)
  Endpoints below +30.0 ps: 1; WNS 27.4 ps, TNS 0.0 ps
  u_block_float      aligned_values[*]                       1      27.4  u_block_float raw_exponent[*]

Own checks
----------

``make GRADE=1ghz final-checks``: FINAL CHECKS PASS. Loop slack at SS of
lanes 0 to 5: +263.7, +256.6, +300.5, +302.9, +324.1, +282.4 ps; SLVT 10.14%
of 51,854 cells; port-register spread per interface at most 16.4 ps (east,
slow) against 50 ps; worst slew 276.65 ps of 320 at SS; 0 slew, capacitance
and fanout violators at either corner.

``make GRADE=1ghz hold-buffers``: 829 hold cells, 84.6 um2 at final, all
HB4xp67, against the bound of 2,844 cells and 207.3 um2; 337 of them on scan
links, 485 ahead of logic. 7,526 of the 8,262 links join two flops on one
clock leaf and none of those carries a hold cell.

Sign-off
--------

``signoff run signoff/molonglo_1ghz.toml`` on the build, before any view was
made: 29 passed, failed ``rebuilt`` (no built views yet) and ``record`` (no
row of the grade yet), as a first judgment must. Figures: setup +27.4 ps at
SS (``raw_exponent`` into ``aligned_values``), ``in_last`` to ``in_ready``
+38.4 ps, hold +7.7 ps at FF and +16.7 ps at SS in both modes, port skew
30.4 ps, power 67.95 mW in the workload run at TT (goal at most 72.0),
throughput 12.0 GB/s (goal at least 12.0), static IR drop 1.76% on VDD and
1.48% on VSS, standard-cell area 7,602.4 um2, die 20,962 um2, 0 router
violations, drc, lvs and equivalence passed, 12 of 12 goals, 9 of 9 faults.

Every target of the grade is met in this first closure run, so no second or
third attempt was made. The build became the content of release 1.2: its
views were written under the release run's name (r22) with ``make GRADE=1ghz
views``, the abstract equal to release 1.1's byte for byte.

With the views in place, ``make GRADE=1ghz views-check`` and ``make GRADE=1ghz
views-check-bad`` passed on the build (every model arc 0.7 to 1.2 ps on the
pessimistic side of flat timing; each bad input failed for its fault alone),
and ``signoff run signoff/molonglo_1ghz.toml --record`` ended SIGNOFF PASS,
30 passed, with 14 of 14 rebuilt items (the 1 GHz views and release 1.1's
abstract), 9 of 9 faults and 12 of 12 goals, and wrote the grade's 21
figures to ``runs/signoff.csv`` beside the 850 MHz grade's rows (excerpt
``r20_record_excerpt.txt``). Run r22 compares them.
