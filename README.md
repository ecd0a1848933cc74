# Molonglo-FPC

Molonglo-FPC is a fixed-rate compressor for BF16 activations, which transforms every 4x4 block of a tensor and codes it into exactly 16 x RATE bits (RATE 2 to 8). Six coder lanes take one block every 16/6 cycles. The block is hardened flat in ASAP7 in two speed grades that fit one slot, 1 GHz and 850 MHz, both at release 1.4, with a 128-bit input stream on the west edge, a 64-bit output stream on the east edge and a small register port on the north edge. Both grades have the same RTL, outline, pins, macros, registers, scan hook-up and cycle behaviour at every port.

![Routed layout of molonglo at 1.000 ns, release 1.4, run r32](runs/r32_final.png)

The picture is the final layout of the 1 GHz grade's release 1.4, run r32: staging SRAMs at the west edge, FIFO banks at the east edge, block-floating and the transform along the south between them, and the six coder lanes in the north half. The layouts of releases 1.2 (run r22) and 1.1 (run r18) are in `runs/r22_final.png` and `runs/r18_final.png`. The release 1.4 ECO layouts of runs r31 (850 MHz) and r32 (1 GHz) are in `runs/r31_final.png` and `runs/r32_final.png`, and release 1.3's of runs r29 and r30 in `runs/r29_final.png` and `runs/r30_final.png`.

## Targets and results

The targets are those of the requirements and, for the 1 GHz grade, of its locked limits and the project's own targets for it. The table gives releases 1.1 and 1.2, the databases that each grade's ECO starts from; release 1.4's figures are under Status. Release 1.2's figures come from run r22, one `make signoff-1ghz` of a clean checkout of commit 6d00f2b followed by `signoff run signoff/molonglo_1ghz.toml --release` on the same build; both ended SIGNOFF PASS with 31 checks passed (record `runs/r22_release.rst`, excerpts `runs/r22_signoff_excerpt.txt` and `runs/r22_release_excerpt.txt`). The commit after 6d00f2b records the run. Release 1.1's come from run r18, one `make signoff` of a clean checkout of commit eeb4c3b with `--release` after it; run r21, one `make signoff` of the 850 MHz grade on main at commit 2a41923, gave the same GDS and ended SIGNOFF PASS again (record `runs/r21_850.rst`).

| Target | 850 MHz grade: required | Release 1.1 (run r18) | 1 GHz grade: required | Release 1.2 (run r22) |
|---|---|---|---|---|
| `clk` period at SS, func | 1,176 ps | met | 1,000 ps | met |
| Main clock setup at SS | 5% OCV, +25 ps kept | +36.0 ps (stager issue register into block_float) | +20 ps kept (goal) | +27.4 ps (exponent maximum into the alignment) |
| `in_last` to `in_ready` at SS | 201 ps inside the block | +64.0 ps | 165 ps inside the block | +38.4 ps |
| Stream budgets | 470 ps west, 590 ps east | met | 400 ps west, 500 ps east | met |
| Hold at SS and FF, both modes | +6 ps for a chip with sixteen copies | +9.0 ps FF, +14.4 ps SS | +6 ps (goal) | +7.7 ps FF, +16.7 ps SS |
| Bit-plane loop in every lane | meets setup at SS, no exception | lanes 0 to 5 at +466.8, +432.9, +469.4, +478.8, +507.8, +470.2 ps | the same | lanes 0 to 5 at +263.7, +256.6, +300.5, +302.9, +324.1, +282.4 ps |
| Port-register skew | within 5% of the period (58.8 ps) at every corner | 53.5 ps SS, 41.7 TT, 36.4 FF | within 50 ps (sign-off), 45 ps kept | 30.4 ps SS, 25.3 TT, 23.6 FF |
| Latency, last beat of a group to its first word | constant, at most 41 cycles | 39 cycles, spread 0 | the same | 39 cycles, spread 0 |
| Throughput | one block every 16/LANES cycles | 16.000 cycles per block, 10.2 GB/s | at least 12.0 GB/s | 16.000 cycles per block, 12.0 GB/s |
| Code | bit-exact against the model at every rate | every word of 12 bench runs | the same | every word of 12 bench runs at 1.0 ns, RTL and final netlist |
| Power in the workload run at TT | at most 58.14 mW (goal) | 57.77 mW | at most 72.0 mW | 67.95 mW |
| Standard-cell area | below 7,865 um2 (goal) | 7,553.5 um2, 51,251 cells | none | 7,602.4 um2, 51,854 cells |
| Hold cells at final | at most 2,844 cells and 207.3 um2 (`make hold-buffers`) | 1,000 cells, 102.1 um2 | the same | 829 cells, 84.6 um2, all HB4xp67 |
| Static IR drop | 3% per rail, 2.7% kept | 1.51% VDD, 1.27% VSS | 2.7% per rail (goal), SRAMs at 4.71 and 2.36 mW | 1.76% VDD, 1.48% VSS |
| SLVT share | at most 35% of cells | 9.63% | the same | 10.14%; every flop LVT |
| Outline | die 20,950 to 20,970 um2, 54% starting utilization | 202.176 x 103.680 um (20,962 um2), 54.05% | the same outline, frozen | the same; abstract equal to release 1.1's byte for byte |
| Slew, load and fanout | Liberty's and the SDC's limits | 0 pins over at SS, TT and FF | the same | 0 pins over; worst slew 276.7 ps of 320 |
| Layers | M2 to M7 for signals, M8 and M9 for power | 0 router violations | the same | 0 router violations; routing, drc and lvs pass |
| Coverage | 90% of lines and branches | 100% and 100% | the same | 100% and 100% (RTL unchanged) |
| Scan | nine chains, flushed | chains in clock-tree order, each flushed | the same | the same chains (ports, clocks, lengths), flop order of the grade's own tree, each flushed |
| Hand-off views | from the signed-off database | `views`, rebuilt equal | the same | `views/1ghz` and the shared abstract, rebuilt equal |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, ordinary and `--release` (r18); again on main, 31 passed (r21) | SIGNOFF PASS | SIGNOFF PASS, ordinary and `--release`, 31 passed each, lock, 14 rebuilt items, 9 faults, 12 goals, 23 recorded figures |

## Status

Release 1.4 is the release of both grades that a chip takes. Releases 1.1 and 1.2 are superseded by it and stay signed off on main only as the routed databases from which each grade's ECO starts; they carry the four faults listed in the release notes for 1.4 and are not for new chips. Release 1.4 keeps STALLS (release 1.3) and repairs four faults at the reset and configuration boundaries that releases 1.1 to 1.3 share: a register request taken while `rst_reg_n` was low, ports open at an edge at which their domain's synchronized reset acted after the pin had risen, a tensor coded with the reset RATE and WIDTH after overlapping resets, and a tensor accepted at power-up on an undefined CTRL (design review, Release 1.4). It is one functional ECO on each grade's routed release database, with the STALLS patch and the repair patch (`eco/stalls_rtl.patch`, `eco/resets_rtl.patch`) applied to copies in `build/eco/src`. The repair also bounds `rst_reg_n` to every `reg_rdata` bit in every SDC, and CI's constraint check now fails on any path from an input without input delay that no exception bounds. The interface, the specification and the integration notes give the repaired behaviour at the ports, the release notes how the ECO was made, its views and checksums, and `runs/r31_release.rst` the runs.

Its release runs are r31 (850 MHz) and r32 (1 GHz), each in a checkout of main that started clean at commit c53f7ca and was moved forward as the repair was committed (stages are redone only when their inputs' content changes). Both rebuilt releases 1.1 and 1.2 byte for byte, whose configurations then ended SIGNOFF PASS with `--release`, 31 passed each, after their record was renewed for the new bound's excepted endpoints. Each built the ECO, its views and every own check, and each ECO configuration ended SIGNOFF PASS with `--release`, 31 passed, on the same build once its views and figures were committed (the 850 MHz `--record` run passed, 30 of 30; the 1 GHz one ran while its views were being written and failed `rebuilt` alone). The 1 GHz ECO needed two more stages than the 850 MHz one, which `flow/eco.mk` runs for that grade alone: a clock delay ahead of the reset synchronizer's second stage, which the reset gate of `out_valid` made an east port register, with a repair to a wider setup margin, and a last round that repairs only what still misses its targets.

Runs r33 and r34 are one `make signoff` and one `make signoff-1ghz` of clean checkouts of commit 9213238, the last commit of release 1.4. They gave every database of runs r31 and r32 again byte for byte, the release and ECO GDS included, passed every own check with its bad inputs, and ended SIGNOFF PASS, 31 passed, on all four configurations, both as ordinary runs and with `--release` (record `runs/r33_clean.rst`, excerpts `runs/r33_signoff_excerpt.txt` and `runs/r34_signoff_excerpt.txt`). The later commits change documents, the test target and the STALLS unit testbench, and nothing that a stage, an own check or sign-off builds.

| Figure | ECO target (850 MHz, 1 GHz) | 1.3, 850 MHz (r29) | 1.4, 850 MHz (r31) | 1.3, 1 GHz (r30) | 1.4, 1 GHz (r32) |
|---|---|---|---|---|---|
| Setup at SS | +25 ps, +20 ps | +42.1 ps | +31.3 ps (stall counter carry into the Gray copy) | +20.8 ps | +31.2 ps |
| Hold at FF / SS, both modes | +6 ps | +9.2 / +16.7 ps | +9.1 / +21.3 ps | +9.0 / +15.3 ps | +9.8 / +17.9 ps |
| Power, workload at TT | 58.07 mW, 68.25 mW | 57.81 mW | 57.81 mW | 67.99 mW | 68.00 mW |
| Static IR drop | 2.7% | 1.51% | 1.51% | 1.76% | 1.75% |
| Port-register skew at SS (sign-off) | 58.8 ps, 50 ps | 48.9 ps | 50.0 ps | 27.3 ps | 29.2 ps |
| Cells added (frozen check) | at most 1,154 | 678 | 832 | 712 | 830 |
| Cells removed, resized, moved | only the listed exceptions | 40, 2, 0 | 158, 2, 0 | 39, 1, 0 | 157, 38, 0 |
| Nets rerouted | | 29,224 | 28,448 | 29,988 | 29,587 |
| Standard-cell area | | 7,659.3 um2 | 7,662.8 um2 | 7,713.8 um2 | 7,711.3 um2 |
| Slew, load, fanout; router violations | 0; 0 | 0; 0 | 0; 0 | 0; 0 | 0; 0 |
| Gate-level runs, coverage | 90% lines and branches | 24 of 24, 100% and 100% | 24 of 24, 100% and 100% | 24 of 24, 100% and 100% | 24 of 24, 100% and 100% |
| Abstract | equal to release 1.1's | equal | equal | equal | equal |
| Sign-off | SIGNOFF PASS, ordinary and `--release` | `--record`, 30 passed; `--release`, 31 passed | `--record`, 30 passed; `--release`, 31 passed | `--record`, 30 passed; `--release`, 31 passed | `--record`, 29 passed, `rebuilt` failing while the views were written; `--release`, 31 passed |

The cells removed are the 152 gates, tie cells and buffers of the changed cones that the patch sweeps (among them the last gate of `in_ready`) and the release's `clk_reg` tree, which the ECO builds again; every start cell keeps its place. Open for release 1.4:

- The fault of a lost first reset sample (G2) is checked only in the bench's internal build (`make eco-repairs-check`, in CI), because it needs the synchronizers forced, and the power-up fault (G4) fails the two-state bench only from a start with every flop at 1; the four-state check and sign-off's gate-level starts from all ones cover it.
- On the 1.4 copy, the released bench's two `+test=resets` runs (`make eco-released-bench`, outside the build and CI) fail by design, because new tensors are now refused from the fifth `clk` edge after `rst_reg_n` falls. The ECO bench carries the updated window.
- The release SDCs' comment that `rst_reg_n` is sampled only by its own synchronizer is true of releases 1.1 and 1.2 alone; the ECO SDCs add its other paths. Changing the comment would rebuild both release databases.
- The held-wire route of the changed nets is not clean on either grade (release 1.3), so each ECO routes every net again and repairs every net.
- The wrap of the count at 2^32 and the stall stage that is counted are checked only at unit level (`make stalls-unit`, in CI), with the count preloaded near 2^31 and 2^32 and without delays, so metastability, Gray-bit skew and a lost first reset sample are not simulated there. In the full bench the largest count read is 29,254, and the first-stage fault is caught by one run.

Release 1.3 (STALLS alone), superseded by release 1.4, is built by `make signoff` and `make signoff-1ghz` at commit 3c6189f, where its views and records stand (`runs/r29_release.rst`). `make ECO=1 eco-route-held` (the held-wire attempt) and `make eco-released-bench` stay in `flow/eco.mk`, outside the build and CI, and run as recorded at that commit.

Releases 1.1 and 1.2 are described in `doc/release_notes.rst`, and `make signoff` and `make signoff-1ghz` build them on main as the start of each grade's ECO. Release 1.0 stays buildable from its commit, dbc5b74. The RTL is frozen at commit e64ab0f, the six-lane design, with 50,774 cells and 6,693 um2 of standard-cell area at synthesis (8,262 flops) and six SRAM macros (3,933 um2); both grades start from that one synthesized netlist.

The 1 GHz grade needed no RTL change. Release 1.1's layout timed at 1,000 ps misses by 140 ps on 274 endpoints only because its repair stopped at 1,176 ps; repaired against 1,000 ps, the trial's placement was within 2 ps of the period (`runs/r19_trial.rst`). What release 1.1's tree could not give was the port-register skew: the tree builder delays the ungated flops, which hold most port registers, 36 ps behind the gated ones. The grade's clock-tree stage takes buffers out of that delay chain, and the first closure run (r20) met every target of the grade (`runs/r20_closure.rst`).

Open items and known weaknesses:

- The scan table differs between the grades: the chains have the same ports, clocks, lengths and polarity and hold the same flops between them, but each grade's chains follow its own clock tree, so the flop order differs and test patterns are mapped with the grade's own table.
- The 1 GHz grade's power of 67.95 mW leaves 4.05 mW to its 72.0 mW limit, and the SRAMs' 46.6 mW of it are estimates from the kit's abstract models, as at 850 MHz.
- The six lanes are not placed as the planned 2 x 3 array. The placer spreads them, unfenced, over the north half of the space between the macro columns, and every lane's loop keeps over 250 ps of slack at 1 GHz and over 430 ps at 850 MHz. The specification (Columns) gives the reason.
- Three mutants of the sign-off draw survive its bench, which sees the ports alone. The testbench's internal checks catch each of them, in CI and as sign-off faults.
- One stager branch, which would accept a group's last beat during a freeze at offset 3, 7 or 15, cannot be reached at six lanes and would break the freeze rule if it could (design review, F15). LANES 7 and 8 elaborate and lint in CI but are not verified.
- In shift mode the clock gates pass no rising edge in the timer, so the sign-off helper's mean arrival counts the 1,019 ungated `clk` flops only, and the pin nearest it lies a few ps off that mean. The view SDCs give each mode and corner the pin that sign-off times against, and their headers give the offset (integration notes, SDCs).
- The timing models leave out clock uncertainty, internal paths and power, and their clock insertion is the model writer's without derates, so a chip must time them with propagated clocks. The kit's SRAM models are typical-only, so figures that rest on them are estimates (integration notes, Views handed over).
- The abstract has its supply pins on M9 only, and M8 is obstructed.
- The SPEF carries its date, so its checksum differs between builds.
- The kit's staging SRAM model ORs writes into the old word. The sign-off command corrects it, and the project's own simulations use a run-time copy that overwrites.

## Own checks

Beside the sign-off command, `make signoff` (850 MHz) and `make signoff-1ghz` (1 GHz) run the project's own checks on their grade's release build and again on its ECO build, each with a bad input that must fail (the floorplan check only on the release, whose floorplan the ECO keeps, and the constraint check on the ECO's final database). CI runs `xcheck` for both grades and on the ECO's patched copy, the constraint check on both grades' placed databases, the reset repairs' check, the STALLS unit testbench, the design files' check and the bench mutants.

| Target | What it checks | Bad input |
|---|---|---|
| `xcheck` | no control output is unknown after each reset (Icarus, four-state); on the ECO's copy also from power-up with either reset released first | the same run without a reset |
| `ci-flow` | every endpoint reached from an input without input delay (the two resets) is bounded by an exception; macros, placement and grid (placed database in CI, each ECO's final database in `make signoff`) | `ci-flow-bad`: the SDC without the bound of `rst_reg_n` to `reg_rdata` |
| `eco-repairs-check` | each case of the reset repairs (`+test=reset_repairs`) and the four-state run with `rst_n` released first fail on the RTL before the repair (the STALLS patch alone) and pass on the ECO's copy, in the bench's internal build (in CI) | the RTL before the repair is itself the bad input |
| `stalls-unit` | the STALLS count alone on the ECO's copy (Icarus, in CI): every read within its window across the wraps at 2^31 and 2^32, exact counts of stall bursts, and no count of the edges from a fall of `rst_n` to its reset's action | two mutants of `stall_counter.sv` (`tests/cases/unit_mutants`): a count that stops at 0xFFFFFFFF, and one that steps on the first stall stage |
| `check-floorplan` | outline, utilization, macros, keep-outs, pin sides and layers | a floorplan with a turned macro and pins on the wrong edge |
| `design-files` | the 1 GHz grade's design file is the 850 MHz grade's with the 1.0 ns period and the grade's SDC; each ECO design file is its release's on the patched copies, with the released runs in order and only `+stalls=` and `+repairs=` lists added | `make design-files-bad` (in CI): a 1 GHz copy with one other field changed, and an ECO copy with a released run dropped |
| `pacing-mutants` | nine bench mutants (frame pacing, clock-gate enables, the crossing's load rule), each caught by the run it names, with the testbench's internal checks | the unpatched RTL must pass every run |
| `shift-sim` | every scan chain of the final netlist flushes, each on its own clock | a chain with one flop bypassed, a chain listed one cell short, and a flop moved to the other clock |
| `final-checks` | lane count, loop slack per lane, SLVT share, utilization, port-register skew (60 ps at 850 MHz, 50 ps at 1 GHz) and insertion, slew, load and fanout at each corner | tight limits with a lane too many, a lane too few, and a copy with slow lane loops |
| `views-check` | the abstract's size and every pin against the layout; every model arc within 2 ps of flat derated timing on its pessimistic side, and the late and early models read for setup and hold; each view SDC against the flow's SDC as sign-off reads it, port by port, at SS, TT and FF | an abstract with one pin moved, a hold arc 20 ps optimistic, a setup arc 20 ps pessimistic, an FF model with the SS clock-to-output, the late model read for hold, a port budget 10 ps off and a changed `-min` |
| `clock-insertion` | the report of each clock's insertion delay at SS, TT and FF, with the port registers (scan ends among them) against the mean of all registers, is complete and parses | a clock without sinks, a report with a row missing or a figure that does not parse |
| `hold-buffers` | hold cells by the class of the sink they delay, at the clock-tree and final stages, and release 1.1's bound of half of release 1.0's count and area | a results folder without the clock-tree database, a database cut short, a hold cell on a clock pin |

## Documents

- `doc/specification.rst` describes the design, its pipeline and frame, the floorplan, clocks and resets, and the verification plan.
- `doc/interface.rst` gives the ports, streams and registers, and every case where requests meet.
- `doc/integration.rst` gives placement, clock insertion delays, resets, port budgets, driver sequences, power for sixteen instances, scan hook-up, the hand-off views, and what differs between the speed grades.
- `doc/release_notes.rst` gives releases 1.4, 1.3, 1.2, 1.1 and 1.0, their views with their checksums, their figures and their open items.
- `doc/design_review.rst` lists the faults found in the plan, in the six-lane change and in the plans of releases 1.1, 1.2 and 1.3, the faults that release 1.4 repairs, their fixes and the runs that cover them.
- `runs/runs.rst` lists every run that decided something, with a record of each.

## Tools

| Tool | Use | Version on the build machine |
|---|---|---|
| `signoff` | sign-off of the block (`signoff help`) | 1.6d |
| OpenROAD-flow-scripts | synthesis and flow settings for ASAP7 | found through `FLOW_HOME` |
| OpenROAD | floorplan to routing, timing, views | 26Q2 |
| OpenSTA (`sta`) | reads the timing models of the views as a chip's timer would | 3.1.0 |
| Yosys with `read_slang` | synthesis of the SystemVerilog RTL | 0.69 |
| Verilator | the testbench and the bench mutants | 5.046 |
| Icarus Verilog | four-state reset simulation and scan shift simulation | 13.0 |
| KLayout | GDS and the layout picture | 0.30.8 |
| Python 3 with pytest | reference model and its tests | 3.11 |
| GNU patch | the bench mutants | from Debian |

## Build and test

```
make test            # the checks that CI runs on every change, for both grades
make signoff         # the 850 MHz grade: release 1.1 to GDS from a clean checkout, then its release 1.4 ECO, own checks and sign-off of both
make signoff-1ghz    # the 1 GHz grade, the same in its own build folders (build/1ghz, build/eco/1ghz)
make ECO=1 gds       # the grade's ECO alone, on its release database (ECO stages in flow/eco.mk)
make eco-repairs-check   # the reset repairs' cases before and after the repair (in CI)
make stalls-unit     # the STALLS count at unit level, and its two mutants (in CI)
make views           # abstract, late and early Liberty and plain SDCs at SS, TT and FF, scan table, netlist, SPEF and GDS of the final database
make cell-counts clock-balance clock-insertion hold-buffers unit-spread endpoint-profile   # the reports behind the run records
```

Every flow, view and report target takes `GRADE=850` (the default) or `GRADE=1ghz`, which picks the grade's sign-off configuration (`signoff/molonglo.toml` or `signoff/molonglo_1ghz.toml`), constraints, build folder and views folder; `make signoff-1ghz` is `make GRADE=1ghz signoff`. `ECO=1` picks the grade's ECO instead (`signoff/molonglo_eco.toml` or `signoff/molonglo_1ghz_eco.toml`, `build/eco/GRADE`, `views/eco` or `views/1ghz_eco`). Both grades share one synthesis, in the 850 MHz grade's folder. `make test` is the command CI calls; with the ECO configurations' lock, design and bench added it took 21 minutes on a clean clone of commit 797e93b with an empty HOME, on an otherwise idle machine (19 minutes for commit cc5e58e without them), 20 minutes for commit 84196a1 beside two sign-off runs, and 25 minutes for commit e5e262a, with the reset repairs' check and the constraint check's bad SDCs added, beside two ECO builds. `make signoff` took 115 minutes from a clean checkout in run r18 and `make signoff-1ghz` 129 minutes in run r22 (the flow on 8 threads, sign-off with `JOBS=12`), so they run outside CI. Builds go to `build/`, which is not part of the repository.
