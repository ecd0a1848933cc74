==========================================================
Runs r29 and r30: release 1.3 built from clean checkouts
==========================================================

Runs r29 (850 MHz) and r30 (1 GHz) are the release runs of release 1.3:
``make signoff`` and ``make signoff-1ghz``, each on a clean checkout of
commit cf2aebd with an empty build folder, on one machine, the two side by
side (flow on 8 threads, sign-off with ``JOBS=8``). Each rebuilt its grade's
release database from synthesis, signed off the release configuration,
applied the STALLS ECO, wrote the ECO's views, ran every own check on both
and signed off the ECO configuration. Runs r29b and r30b built the ECO a
second time from the same release databases, to show that it repeats.
Runs r29a and r30a were an earlier attempt at the same, which found that it
did not.

Runs r29a and r30a: the ECO did not repeat
==========================================

``make signoff`` and ``make signoff-1ghz`` on clean checkouts of commit
82600e6, the first attempt at the release runs, rebuilt both release
databases byte for byte, and both release configurations ended ``SIGNOFF
PASS``, 30 passed. The 850 MHz grade's ECO then gave a GDS with the SHA-256
415af196…, against 56121619… of run r25, and a netlist other than r25's,
with setup at +45.7 ps and hold at FF at +8.8 ps from the flow's own
extraction (r25: +42.1 and +9.5). The stages were compared one by one: the
patch stage's database was identical, and the clock stage's was not. The
two ``clk_reg`` trees grouped their sinks differently, and 30 fill cells
were removed where r25 had removed 31. The 1 GHz grade's clock-stage
database also differed from r26's. The committed views of r25 and r26 could
therefore not be rebuilt equal, and the attempt was stopped. Its logs and
builds were on a machine that has since been replaced, so only the figures
above remain.

The cause was in the clock stage's split of the ``clk_reg`` sinks into
leaves: sinks at one coordinate were put in order by ``lsort -dictionary``
on their object handles, whose addresses differ between runs, so ties fell
differently in each build. Commit cf2aebd orders them by instance name. The
committed views of r25 and r26 were written from builds with the old order,
and runs r29 and r30 write them again.

Runs r29 and r30
================

=================================  ===================  ===================
Step                               850 MHz (r29)        1 GHz (r30)
=================================  ===================  ===================
release GDS, SHA-256               07c62f4d… (1.1),     4f207c38… (1.2),
                                   equal                equal
release configuration              SIGNOFF PASS,        SIGNOFF PASS,
                                   31 passed            31 passed
=================================  ===================  ===================

Both release databases are byte for byte those of releases 1.1 and 1.2, and
the lock was compared, since the checkouts lay beside the folder that holds
the locked files. Each make then went on to the ECO of its grade.

=================================  ===================  ===================
ECO stage (SS setup, SS and FF     850 MHz (r29)        1 GHz (r30)
hold, ps, from the flow's own
extraction)
=================================  ===================  ===================
patch: cells added, fill removed   640, 692 in 212      640, 785 in 276
                                   gaps                 gaps
patch: changed nets                682                  681
scan: new flops into chains 4, 8   67, 83               67, 83
clock: worst clock-pin slew as     356.0 ps             367.9 ps
patched, before the new tree
after the reroute                  +8.3, -22.1, -19.9   -145.4, -53.8, -30.9
slew, load and fanout misses       134                  109
after the reroute
repair round 1                     2 buffers for slew,  7 buffers for slew,
                                   23 hold buffers,     44 hold buffers,
                                   1 Vt swap            13 resized, 2 pin
                                                        swaps
after round 1 (routed, extracted)  +42.1, +15.7, +9.2   -10.7, +15.6, +9.2
repair round 2                     nothing below        2 buffers for slew,
                                   target, copied       6 hold buffers,
                                                        4 resized
after round 2 (routed, extracted)  as round 1           +25.2, +15.3, +9.0
router violations, pins over       0, 0                 0, 0
ECO GDS after the start            61 minutes           93 minutes
of the ECO synthesis
=================================  ===================  ===================

The patch stage copied the same 640 cells as in runs r25 and r26 and swept
the same 34. The clock-pin slew before the new tree is that of the
``clk_reg`` sinks hung on the release tree's leaves; the rebuilt tree and
the gate buffers bring it under the limit, as the sign-off figures show.
The 1 GHz grade's first round missed setup by 10.7 ps on routed
parasitics, where r26's first round had kept +5.2 ps; its second round met
the target.

Each make wrote its views under the release run's name (r29, r30), made the
layout picture (``r29_final.png``, ``r30_final.png``) and ran every own
check and bad input of the ECO; each passed: ``picture``,
``clock-balance``, ``eco-report``, ``xcheck`` and ``xcheck-bad``,
``shift-sim`` and ``shift-sim-bad`` (the nine chains each flushed), ``final-checks`` and ``final-checks-bad``, ``views-check`` and
``views-check-bad``, ``clock-insertion`` and ``clock-insertion-bad``,
``hold-buffers`` and ``hold-buffers-bad``. The ECO configurations then
ended ``SIGNOFF FAIL``, 30 passed, failed only in ``rebuilt`` (2 of 14): the
committed views were still those of r25 and r26, and the Liberty models,
the SDCs' reference pins and their offsets differed. At 850 MHz, for
example, the SS model's clock insertion was 364.6 ps in r25's view and
356.7 ps in r29's, and ``clk_reg``'s pin capacitance 4.20 fF and 3.83 fF,
since the ``clk_reg`` tree was grouped anew. The scan tables and the
abstract were equal. The run took 231 minutes (r29) and 248 minutes (r30),
the two side by side, with the second ECO builds beside them for an hour.

The views of r29 and r30 were copied to ``views/eco`` and
``views/1ghz_eco``, and ``signoff run signoff/molonglo_eco.toml --record``
and the same for ``signoff/molonglo_1ghz_eco.toml`` ran on the same builds:
``SIGNOFF PASS``, 30 passed each, lock, rebuilt 14 of 14, frozen 10 of 10,
goals 13 of 13, record N/A (written, not compared). The views and the
figures were committed as commit 84196a1, and both checkouts were moved to
it, which changes no file that a stage or an own check reads. ``signoff run
... --release`` of each ECO configuration then ran on the same builds:
``SIGNOFF PASS``, 31 passed each, now with the record compared (22 of 22
figures at 850 MHz, 23 of 23 at 1 GHz, within 2% of those just recorded),
and nothing open (excerpts ``r29_signoff_excerpt.txt``,
``r30_signoff_excerpt.txt``, ``r29_release_excerpt.txt`` and
``r30_release_excerpt.txt``).

===============================  ==================  ==================
Sign-off figure                  850 MHz (r29)       1 GHz (r30)
===============================  ==================  ==================
setup at SS                      +42.1 ps (>= +25)   +20.8 ps (>= +20)
hold at FF, SS                   +9.2, +16.7 ps      +9.0, +15.3 ps
                                 (>= +6)             (>= +6)
power, workload at TT            57.81 mW            67.99 mW
                                 (<= 58.07)          (<= 68.25)
static IR drop                   1.51%               1.76%
port-register skew at SS         48.9 ps (<= 58.8)   27.3 ps (<= 50)
worst clock-pin slew             43.5 ps             37.5 ps
cells added, removed             678, 40             712, 39
cells resized, moved             2, 0                1, 0
nets rerouted                    29,224              29,988
router violations                0                   0
standard-cell area               7,659.3 um2         7,713.8 um2
gate-level runs                  24 of 24            24 of 24
coverage, lines and branches     100%, 100%          100%, 100%
mutants caught                   90%, the released   90%, the same
                                 three survivors     three
===============================  ==================  ==================

The 1 GHz grade's worst setup path is now ``out_ready`` into the enable of
an output FIFO entry's clock gate, at +20.8 ps against the target of +20:
the ECO's ``stall_sample`` flop loads ``out_ready`` too. Run r26's worst
path was the stall counter's carry (+23.7 ps). The margin is within 1 ps of
the target and is listed open.

Runs r29b and r30b: the ECO repeats
===================================

In two further clean checkouts of cf2aebd, the release stages of r29 and
r30 were copied into empty build folders, and ``make ECO=1 gds`` and ``make
ECO=1 GRADE=1ghz gds`` built the ECO again from its synthesis on, beside
r29 and r30. The patch, clock and reroute stages' databases of r29b equal
those of r29 byte for byte, and those of r30b those of r30.

===============================  ====================  ====================
File (SHA-256, first 16 digits)  850 MHz (r29, r29b)   1 GHz (r30, r30b)
===============================  ====================  ====================
``eco_patch.odb``                fb4cb7c6ae71ba79,     a5be8fd65fdac6ee,
                                 equal                 equal
``eco_clock.odb``                a70bec1bae1cb52c,     3e14fab1505ae8be,
                                 equal                 equal
``eco_route.odb``                496a56dfed084d16,     d1683cdee7b0dbdd,
                                 equal                 equal
``eco_1.odb`` (repair round 1)   3134b61d04336e9c,     8d815039de604a08,
                                 equal                 equal
``final.gds``                    69a4732e5ea4f888,     b4db8f43966551fa,
                                 equal                 equal
``final.v``                      dfc430a1d6e3a613,     4146631daeb2a5e2,
                                 equal                 equal
===============================  ====================  ====================

``make ECO=1 views`` and ``make ECO=1 GRADE=1ghz views`` in the second
builds wrote views equal byte for byte to those of r29 and r30, every file
but the SPEF, which carries its date. The ECO now repeats on both grades;
one repeat each is what was run, so a rarer tie of the same kind elsewhere
is not ruled out.

What is open
============

* The views were committed after r29 and r30 had built them, so those runs'
  own ``make signoff`` failed the ECO configurations' ``rebuilt`` check,
  and ``--record`` and ``--release`` passed on the same builds once the
  views were in place. r29b and r30b rebuilt the views equal; a full
  ``make signoff`` of a clean checkout of commit 84196a1 or later has not
  been run.
* The held-wire route of the changed nets is not clean on either grade
  (record ``r25_eco.rst``), so each ECO routes every net again and repairs
  every net.
* The 1 GHz grade's setup at SS is +20.8 ps against its target of +20 ps.
* The wrap of the count at 2^32 is untested; the largest count that the
  bench reads is 29,254.
* A fault that counts the first stall stage instead of the second is caught
  by one run only (``+test=resets +seed=1``).
* The counter's clock-gate branch was about 40 ps off the mean of the other
  ``clk`` flops in runs r25 and r26, and was not measured again here; it
  holds no port register, meets setup and hold, and was left as built.
