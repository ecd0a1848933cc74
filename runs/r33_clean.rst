r33 and r34: release 1.4 built and signed off from clean checkouts
==================================================================

Release 1.4 was first built in checkouts that started clean at an earlier
commit and were moved forward with the repair (record ``r31_release.rst``),
so no single ``make signoff`` of a clean checkout had built it. Runs r33 and
r34 are one ``make signoff`` (850 MHz) and one ``make signoff-1ghz`` (1 GHz)
of two clean checkouts of commit 9213238, the last commit of release 1.4,
run side by side on one machine with the flow on 8 threads and sign-off on
8 cores each. Each built the grade's release database, its ECO, both sets
of views, every own check and its bad inputs, and signed off both
configurations. The commits after 9213238 change documents, the test target
and the STALLS unit testbench, and nothing that a stage, an own check or
sign-off builds.

Every database equals the one that release 1.4 was signed off on, byte for
byte, from synthesis through each ECO round. The 1 GHz grade's delay stage
and last round, which in run r32 ran from a second-round database built
before they were written, gave the same databases here in their committed
order. The GDS and netlists are those of the release notes:

===========================  ================  ================  =====================
Build                        GDS (SHA-256)     Netlist           Same as
===========================  ================  ================  =====================
release 1.1, 850 MHz (r33)   07c62f4d855e...   d4e70e697497...   r18, r21, r31
release 1.4, 850 MHz (r33)   e520b275d62b...   f4fda366e670...   r31
release 1.2, 1 GHz (r34)     4f207c387ef5...   9e9e4049db80...   r22, r32
release 1.4, 1 GHz (r34)     b891843d3bf8...   8e53b64b66ee...   r32
===========================  ================  ================  =====================

The layout pictures equal ``r31_final.png`` and ``r32_final.png``. Sign-off's
``rebuilt`` check found the 14 committed views of each configuration equal
to the built ones.

Every own check passed on both builds of each grade, and every bad input was
rejected: xcheck (with and without a reset, and both release orders on the
ECO copy), check-floorplan, shift-sim (each spoiled chain failed alone),
final-checks, views-check and view-sdc-check, clock-insertion,
hold-buffers, and ci-flow on each ECO's final database (the SDC without the
bound of ``rst_reg_n`` to ``reg_rdata`` was rejected). Both makes ended with
status 0, after 231 minutes (850 MHz) and 237 minutes (1 GHz).

Sign-off
--------

Each configuration ended ``SIGNOFF PASS`` with 31 checks passed, and again
with ``--release`` on the same build, run afterwards on 7 cores for the ECO
configurations and 5 for the release ones (excerpts
``r33_signoff_excerpt.txt`` and ``r34_signoff_excerpt.txt``):

=========================  ============  ============  ============  ============
Figure                     1.1, 850 MHz  1.4, 850 MHz  1.2, 1 GHz    1.4, 1 GHz
                           (r33)         (r33)         (r34)         (r34)
=========================  ============  ============  ============  ============
setup at SS                +36.0 ps      +31.3 ps      +27.4 ps      +31.2 ps
hold at FF                 +9.0 ps       +9.1 ps       +7.7 ps       +9.8 ps
power, workload at TT      57.77 mW      57.81 mW      67.95 mW      68.00 mW
standard-cell area         7,553.5 um2   7,662.8 um2   7,602.4 um2   7,711.3 um2
goals                      9 of 9        13 of 13      12 of 12      15 of 15
recorded figures           22 of 22      22 of 22      23 of 23      23 of 23
faults                     9 of 9        none listed   9 of 9        none listed
sign-off                   31 passed,    31 passed,    31 passed,    31 passed,
                           also release  also release  also release  also release
=========================  ============  ============  ============  ============

The mutant draws left the survivors that earlier runs recorded, which the
testbench's internal checks catch.
