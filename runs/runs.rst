Runs
====

Every run of the block that decided something, newest last. Slacks are at
1.176 ns (the 850 MHz grade) up to r18 and for r21, and at 1.000 ns (the
1 GHz grade) for r19, r19b, r20, r22, r24, r26, r28, r30a, r30, r30b, r32 and r34 (the 850 MHz grade again for r23, r25, r27, r29a, r29, r29b, r31 and r33), with 5% OCV and the full
uncertainty, setup at SS and hold at FF, in ps. Area is standard cells and macros. The record of each run is in the file
named in the first column.

======================  ===========  ==============  =======  =======  ======  ========  =====  ===========
Run                     RTL commit   Stage reached   WNS      TNS      Hold    Overflow  DRC    Area (um2)
======================  ===========  ==============  =======  =======  ======  ========  =====  ===========
r01 (r01_sizing.rst)    14b17dc      synthesis       n/a      n/a      n/a     n/a       n/a    11,860
r02 (r02_place.rst)     737702d      placement       -4.6     -4.6     -15.2   0         n/a    12,404
r03 (r03_route.rst)     after        GDS             -22.3    -22.3    -0.1    0         0      13,364
                        14b17dc (1)
r05 (r05_route.rst)     be2e6a0      detailed        +0.1     0.0      +9.7    0         n/a    13,449
                                     route (2)
r06 (r06_final.rst)     5054200      GDS             +16.6    0.0      +1.2    0         0      13,392
r07 (r06_final.rst)     5054200      global          +7.0     0.0      +10.0   0         n/a    13,317
                                     route (3)
r08 (r08_route.rst)     5054200      GDS (4)         +13.4    0.0      +0.9    0         0      13,397
r09 (r09_signoff.rst)   5054200      GDS (5)         +16.6    0.0      +1.2    0         0      13,392
r10 (r10_place.rst)     before       clock tree (6)  +11.5    0.0      +4.7    n/a       n/a    11,969
                        e64ab0f
r11 (r11_signoff.rst)   e64ab0f      GDS (7)         +2.7     0.0      +4.7    0         0      11,929
r11e (r11_signoff.rst)  e64ab0f      ECO (8)         +3.9     0.0      +4.0    0         0      11,929
r12 (r12_signoff.rst)   e64ab0f      GDS (9)         +2.7     0.0      +4.7    0         0      11,929
r13 (r13_clock.rst)     e64ab0f      GDS (10)        +32.5    0.0      +3.2    0         0      11,858
r14 (r14_signoff.rst)   e64ab0f      GDS (11)        +32.5    0.0      +3.2    0         0      11,858
r15 (r15_margins.rst)   e64ab0f      GDS (12)        +34.9    0.0      +7.3    0         0      11,879
r16 (r16_release.rst)   e64ab0f      GDS (13)        +34.9    0.0      +7.3    0         0      11,879
r16b (r16_release.rst)  e64ab0f      GDS (14)        n/a      n/a      n/a     0         n/a    11,879
r17 (r17_hold.rst)      e64ab0f      GDS (15)        +36.0    0.0      +9.0    0         0      11,568
r17a (r17_hold.rst)     e64ab0f      CTS (16)        n/a      n/a      n/a     n/a       n/a    11,557
r17b (r17_hold.rst)     e64ab0f      CTS (16)        n/a      n/a      n/a     n/a       n/a    11,782
r18 (r18_release.rst)   e64ab0f      GDS (17)        +36.0    0.0      +9.0    0         0      11,568
r19 (r19_trial.rst)     e64ab0f      CTS (18)        -0.01    -0.01    +8.2    n/a       n/a    11,588
r19b (r19_trial.rst)    e64ab0f      CTS (19)        +19.2    0.0      +8.2    n/a       n/a    11,580
r20 (r20_closure.rst)   e64ab0f      GDS (20)        +27.4    0.0      +7.7    0         0      11,617
r21 (r21_850.rst)       e64ab0f      GDS (21)        +36.0    0.0      +9.0    0         0      11,568
r22 (r22_release.rst)   e64ab0f      GDS (22)        +27.4    0.0      +7.7    0         0      11,617
r23 (r23_eco.rst)       e64ab0f +    ECO detailed    -42.6    n/a      -37.3   0         0      n/a
                        STALLS (23)  route
r24 (r23_eco.rst)       e64ab0f +    ECO detailed    -219.5   n/a      -42.2   0         0      n/a
                        STALLS (24)  route
r25 (r25_eco.rst)       e64ab0f +    GDS (25)        +42.1    0.0      +9.8    0         0      11,674
                        STALLS
r26 (r25_eco.rst)       e64ab0f +    GDS (26)        +23.7    0.0      +9.7    0         0      11,728
                        STALLS
r27 (r25_eco.rst)       e64ab0f      GDS (27)        +36.0    0.0      +9.0    0         0      11,568
r28 (r25_eco.rst)       e64ab0f      GDS (28)        +27.4    0.0      +7.7    0         0      11,617
r29a (r29_release.rst)  e64ab0f +    ECO GDS (29)    +45.7    n/a      +8.8    0         n/a    n/a
                        STALLS
r30a (r29_release.rst)  e64ab0f +    ECO clock       n/a      n/a      n/a     n/a       n/a    n/a
                        STALLS       tree (29)
r29 (r29_release.rst)   e64ab0f +    GDS (30)        +42.1    0.0      +9.2    0         0      11,674
                        STALLS
r30 (r29_release.rst)   e64ab0f +    GDS (30)        +20.8    0.0      +9.0    0         0      11,728
                        STALLS
r29b (r29_release.rst)  e64ab0f +    GDS (31)        +42.1    n/a      +9.2    0         0      11,674
                        STALLS
r30b (r29_release.rst)  e64ab0f +    GDS (31)        +25.2    n/a      +9.0    0         0      11,728
                        STALLS
r31 (r31_release.rst)   e64ab0f +    GDS (32)        +31.3    0.0      +9.1    0         0      11,678
                        STALLS and
                        repairs
r32 (r31_release.rst)   e64ab0f +    GDS (32)        +31.2    0.0      +9.8    0         0      11,725
                        STALLS and
                        repairs
r33 (r33_clean.rst)     e64ab0f +    GDS (33)        +31.3    0.0      +9.1    0         0      11,678
                        STALLS and
                        repairs
r34 (r33_clean.rst)     e64ab0f +    GDS (33)        +31.2    0.0      +9.8    0         0      11,725
                        STALLS and
                        repairs
======================  ===========  ==============  =======  =======  ======  ========  =====  ===========

Hold at placement is before the clock tree and before hold repair, so r02's
hold figure is not a result. (1) r03 was routed from an earlier placement, whose
RTL lay between commits 14b17dc and 737702d and was never committed as such.
Its figures show that the full design routes. They are not those of the
committed RTL.

(2) r05 was stopped in detailed routing once r06 had started from a newer
RTL. Its slacks are those after repair at global route, on estimated wires.
(3) r07 restarted r06 from its stitched database with the SRAM clock buffers
fed one level higher, and was stopped in routing once r06 met timing. r06's
slacks are on parasitics extracted by the flow, and sign-off's own figures
for it are in ``r06_signoff.rst``.
(4) r08 restarted r06 from its clock-tree database with a fanout limit of 64
at global route, which left 1,215 pins over the slew limit. Its sign-off
was stopped after the electrical check. (5) r09 is r06's routed database,
finished again by the fixed ECO and GDS stages and signed off as a whole.
(6) r10 ran the six-lane RTL before it was committed, and its routing was cut
off when its session stopped. (7) r11 is the first six-lane build from a clean
checkout, signed off with ``--record`` after two script faults were fixed.
(8) r11e put r11's routed database through the ECO repair branch with
``ECO_REPAIR=1``. (9) r12 is one ``make signoff`` of a clean checkout, which
signed off with 2.7 ps of setup margin. (10) r13 moved the SRAM clock buffers
one level up the tree, and its only miss was the record check, against r11's
figures. (11) r14 is one ``make signoff`` of a clean checkout after r13's
figures were recorded. (12) r15 took r14's build from the floorplan with the
FIFO banks' M7 straps and the ECO stage's hold target, and its sign-off with
``--record`` (SIGNOFF PASS, 30 passed) wrote the figures that r16 compares. (13) r16 is
one ``make signoff`` of a clean checkout of release 1.0 (commit dbc5b74),
followed by ``signoff run --release`` on the same build, and its verdicts are
the ones that the README and the release notes report. (14) r16b is a second
clean build of the same commit to GDS, whose GDS equals r16's. (15) r17 took
a fresh build of the release-1.0 content (its GDS equal to r16's) from the
stitched database through GDS with the scan order of the clock tree, the
kit's hold cells and the ECO stage in two rounds, and was judged by sign-off
without the record, the committed views, the faults and the mutants. Its
build, with the views made under the release run's name, was then signed off
with ``--record`` to write the figures that r18 compares. (16) r17a and r17b
each ran the clock-tree stage of r17 with one of its two changes taken out,
to show what each gives. (17) r18 is one ``make signoff`` of a clean checkout
of release 1.1, followed by ``signoff run --release`` on the same build.
(18) r19 was the 1 GHz grade's trial: release 1.1's stages and synthesis
with the 1 GHz SDC on the frozen outline, by hand, through the clock tree;
it also timed release 1.1's final layout against 1,000 ps. (19) r19b ran the
clock-tree stage again from r19's stitched database with the grade's
settings and the port-register balancing. (20) r20 is the first closure run
of the 1 GHz grade, ``make GRADE=1ghz gds`` of commit 2a41923's flow, judged
by sign-off before its views existed, then made the release content's views
and record. (21) r21 is one ``make signoff`` of the 850 MHz grade on a clean
checkout of commit 2a41923, whose GDS equals r18's. (22) r22 is one ``make
signoff-1ghz`` of a clean checkout of release 1.2, followed by ``signoff run
signoff/molonglo_1ghz.toml --release`` on the same build.
From r10 on the RTL commit is that of the frozen RTL, and the flow commit is
named in each record. (23) r23 is the
first build of release 1.3's STALLS ECO on the 850 MHz grade's release
database, with the patched RTL of ``eco/stalls_rtl.patch``; slacks are from
extracted parasitics after the full reroute and before any repair, and the
repair stage stopped (record ``r23_eco.rst``). (24) r24 is the same on the
1 GHz grade, slacks at 1.000 ns. (25) r25 is the second build of the ECO on the
850 MHz grade, ``make ECO=1 gds`` of commit 108d18c with the patch
synthesized by ABC's area script, signed off with ``--record`` (record
``r25_eco.rst``, excerpt ``r25_record_excerpt.txt``); its views carry the
name of the grade's release run, r29. (26) r26 is the same on the 1 GHz grade,
views under r30. (27) r27 is ``make signoff`` on a clean checkout of commit
f0b1a36, whose GDS equals release 1.1's, stopped by hand once it reached the
ECO. (28) r28 is ``make signoff-1ghz`` of the same commit, whose GDS equals
release 1.2's. (29) r29a and r30a were ``make signoff`` and ``make signoff-1ghz`` on
clean checkouts of commit 82600e6; their release halves ended ``SIGNOFF
PASS``, and their ECO builds differed from r25's and r26's at the clock
stage, so they were stopped (r29a's slacks are the flow's own, from its
repair stage). (30) r29 and r30 are ``make signoff`` and ``make
signoff-1ghz`` on clean checkouts of commit cf2aebd, whose ECO views were
then committed and signed off with ``--record`` and ``--release`` on the
same builds (record ``r29_release.rst``). (31) r29b and r30b built the ECO
again from r29's and r30's release stages in checkouts of their own, and
gave the same GDS; their slacks are the flow's own.
(32) r31 and r32 are release 1.4, the STALLS patch and the reset repairs as
one ECO on each grade's release database, built in checkouts that started
clean at commit c53f7ca and moved forward with the repair; both rebuilt the
release databases byte for byte, and their ECO views were committed and
signed off with ``--record`` and ``--release`` on the same builds (record
``r31_release.rst``). r32's ECO has a clock delay and two more repair
rounds. (33) r33 and r34 are one ``make signoff`` and one ``make
signoff-1ghz`` of clean checkouts of commit 9213238, which gave every
database of r31 and r32 byte for byte and ended ``SIGNOFF PASS`` on all four
configurations, both as ordinary runs and with ``--release`` (record
``r33_clean.rst``); their slacks are sign-off's.
