r21: the 850 MHz grade built and signed off again on main
=========================================================

The 1 GHz grade's work changed files that the 850 MHz grade's build reads:
the floorplan script (the frozen outline), the stage loader (grade settings
and steps) and the placement, clock-tree, routing and ECO scripts (each
setting read with release 1.1's value as its default), and the makefiles. Run
r21 is one ``make signoff JOBS=12`` of a clean checkout of commit 2a41923,
the first commit with those changes, so that the grade's sign-off is taken
again on main with its goals.

The frozen outline is the one that release 1.1 worked out, so the floorplan
database equals run r18's byte for byte, and so do the grid, scan-swap and
placement databases. The GDS equals release 1.1's:

  07c62f4d855e3b8b5bd82c4b05d0bfe70ee66ae17105c3b4d60bdb618ecb79b8  final.gds

and ``make views`` rebuilt the 14 committed views of ``views`` equal, byte for
byte. The ECO stage took the same two rounds as in run r18 (round 1 left one
endpoint at +0.8 ps hold at FF, round 2 ended at +9.0 ps).

Every own check and its bad inputs passed: xcheck, check-floorplan,
shift-sim (each spoiled chain failed alone), final-checks (FINAL CHECKS
PASS), views-check and view-sdc-check, clock-insertion, and hold-buffers
(1,000 hold cells, 102.1 um2, against 2,844 and 207.3). ``make
clock-insertion`` now reports the port registers, scan ends among them,
against the mean of all registers of their clock; it reads 53.5, 41.7 and
36.4 ps at SS, TT and FF, as sign-off's clocks check does for release 1.1.

The sign-off command ended SIGNOFF PASS, 31 passed, with the lock, 14 of 14
rebuilt views, 9 of 9 faults, 9 of 9 goals and 22 of 22 recorded figures
compared against release 1.1's row of ``runs/signoff.csv`` (excerpt
``r21_signoff_excerpt.txt``). The run took 142 minutes, beside the 1 GHz
grade's runs on the same machine.

Its figures are release 1.1's: setup +36.0 ps at SS, hold +9.0 ps at FF,
57.77 mW, 7,553.5 um2 of standard cells, within the grade's goals (58.14 mW
and 7,865 um2).
