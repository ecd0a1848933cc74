# Molonglo-FPC

Molonglo-FPC is a fixed-rate compressor for BF16 activations, which transforms every 4x4 block of a tensor and codes it into exactly 16 x RATE bits (RATE 2 to 8). Six coder lanes take one block every 16/6 cycles. The block is hardened flat in ASAP7 at 850 MHz, with a 128-bit input stream on the west edge, a 64-bit output stream on the east edge and a small register port on the north edge.

![Routed layout of molonglo at 1.176 ns, run r18](runs/r18_final.png)

The picture is the final layout of run r18 (release 1.1): staging SRAMs at the west edge, FIFO banks at the east edge, block-floating and the transform along the south between them, and the six coder lanes in the north half.

## Targets and results

The targets are those of the requirements. Release 1.1 keeps the RTL, outline, macro places, pins, port budgets, uncertainty and derates of release 1.0 and spends less on hold. Its figures come from run r18, one `make signoff` of a clean checkout of commit eeb4c3b followed by `signoff run --release` on the same build. Commit 07d66ec records the run (record `runs/r18_release.rst`, excerpts `runs/r18_signoff_excerpt.txt` and `runs/r18_release_excerpt.txt`). Release 1.0's figures come from run r16, one `make signoff` of a clean checkout of commit dbc5b74 with `--release` after it.

| Target | Required | Release 1.0 (run r16) | Release 1.1 (run r18) |
|---|---|---|---|
| Bit-plane loop in every lane | meets setup at SS with no timing exception | worst +436.4 ps (lane 1) | worst +432.9 ps (lane 1); lanes 0 to 5 at +466.8, +432.9, +469.4, +478.8, +507.8, +470.2 ps |
| Latency, last beat of a group to its first word | constant, at most 41 cycles | 39 cycles, spread 0 | 39 cycles, spread 0, checked on every group of every bench run |
| Code | bit-exact against the model at every rate | every word of 12 bench runs | every word of 12 bench runs, RATE 2 to 8, on the RTL, the synthesized and the final netlist |
| Throughput | one block every 16/LANES cycles | 16.000 | 16.000 cycles per block times LANES, at WIDTH 512 and at WIDTH 8 |
| Lanes | 6 to 8, nearest 50,000 cells as placed | 6 lanes, 49,084 cells as placed | the same (placement is unchanged) |
| Main clock setup at SS | 1,176 ps with 5% OCV, +25 ps kept | +34.9 ps; in_last to in_ready +63.7 ps | +36.0 ps (stager issue register into block_float); in_last to in_ready +64.0 ps |
| Hold at SS and FF | met, and +6 ps for a chip with sixteen copies | +7.3 ps FF, +15.2 ps SS (func); +8.6, +15.2 ps (shift) | +9.0 ps FF, +14.4 ps SS in both modes |
| Hold cells at final | at most half of release 1.0's count and area (`make hold-buffers`) | 5,688 cells, 414.7 um2, all BUFx2 | 1,000 cells, 102.1 um2, all HB4xp67 |
| Standard-cell area | below 7,865 um2 (goal) | 7,865.2 um2, 55,935 cells | 7,553.5 um2, 51,251 cells |
| Power in the workload run at TT | not above 58.14 mW (goal) | 58.14 mW | 57.77 mW |
| Fabric stall | ride out 512 cycles | unchanged by a 512-cycle stall | `in_ready` pattern unchanged by a 512-cycle stall at RATE 8, WIDTH 8 and 512; a longer stall first holds a beat at stall edge 682 (WIDTH 8) and 1131 (WIDTH 512) |
| Outline | 2:1, long side east-west, 54% starting utilization | die 202.176 x 103.680 um (20,962 um2) | the same, core 197.856 x 99.360 um, 54.05% |
| Layers | M1 to M7 for signals, M8 and M9 for power | M2 to M7, 0 router violations | routed on M2 to M7, 0 router violations; routing, drc and lvs pass |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% (RTL unchanged) |
| Static IR drop | at most 3% per rail, 2.7% for a chip with sixteen copies | 1.51% VDD, 1.27% VSS | 1.51% on VDD, 1.27% on VSS, with 57.8 mW in the workload run |
| SLVT share | at most 35% of cells | 8.82% of 55,935 cells | 9.63% of 51,251 cells |
| Scan | nine chains, flushed | chains in location order | chains 0 to 7 of 1,029 flops and chain 8 of 30 in clock-tree order, each flushed on its own clock |
| Slew, load and fanout | Liberty's and the SDC's limits | 0 pins over; worst slew 252.3 ps of 320 | 0 pins over at SS, TT and FF; worst slew 264.2 ps against 320 ps |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS from the signed-off database | models without OCV, SDCs that source the sign-off helper | abstract, late and early models at SS, TT and FF, plain SDCs for each mode and corner and the scan table committed in `views` and rebuilt equal; views check passes |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed, and with `--release` | SIGNOFF PASS in the ordinary run and with `--release`, 31 checks passed each time, the lock, the 14 committed views, the nine bench faults and the recorded figures compared |

## Status

Release 1.1 is described in `doc/release_notes.rst`, and release 1.0 stays buildable from its commit, dbc5b74. The RTL is frozen at commit e64ab0f, the six-lane design, with 50,774 cells and 6,693 um2 of standard-cell area at synthesis (8,262 flops) and six SRAM macros (3,933 um2).

Run r17 found why release 1.0 spent 10% of its cells on hold buffers (`runs/r17_hold.rst`). The scan chains were stitched by location before the clock tree, so most links joined flops on different clock leaves, and the kit's hold cells were barred, so each link took a chain of BUFx2. The chains are now restitched in the order of the tree before any hold repair, the hold cells serve hold repair alone, and the ECO stage runs a second round on fresh extraction. The views now carry timing models that are not optimistic against flat derated timing and SDCs that a chip reads without the sign-off command.

Open items and known weaknesses:

- The six lanes are not placed as the planned 2 x 3 array. The placer spreads them, unfenced, over the north half of the space between the macro columns, and every lane's loop keeps over 430 ps of slack. The specification (Columns) gives the reason.
- Three mutants of the sign-off draw survive its bench, which sees the ports alone. The testbench's internal checks catch each of them, in CI and as sign-off faults.
- One stager branch, which would accept a group's last beat during a freeze at offset 3, 7 or 15, cannot be reached at six lanes and would break the freeze rule if it could (design review, F15). LANES 7 and 8 elaborate and lint in CI but are not verified.
- In shift mode the clock gates pass no rising edge in the timer, so the sign-off helper's mean arrival counts the 1,019 ungated `clk` flops only, and the pin nearest it lies up to 4.3 ps off that mean at FF. The view SDCs give each mode and corner the pin that sign-off times against, and their headers give the offset (integration notes, SDCs).
- The timing models leave out clock uncertainty, internal paths and power, and their clock insertion is the model writer's without derates, so a chip must time them with propagated clocks. The kit's SRAM models are typical-only, so figures that rest on them are estimates (integration notes, Views handed over).
- The abstract has its supply pins on M9 only, and M8 is obstructed.
- The SPEF carries its date, so its checksum differs between builds.
- The kit's staging SRAM model ORs writes into the old word. The sign-off command corrects it, and the project's own simulations use a run-time copy that overwrites.

## Own checks

Beside the sign-off command, `make signoff` runs the project's own checks, each with a bad input that must fail. CI runs the first two and the bench mutants.

| Target | What it checks | Bad input |
|---|---|---|
| `xcheck` | no control output is unknown after each reset (Icarus, four-state) | the same run without a reset |
| `check-floorplan` | outline, utilization, macros, keep-outs, pin sides and layers | a floorplan with a turned macro and pins on the wrong edge |
| `pacing-mutants` | nine bench mutants (frame pacing, clock-gate enables, the crossing's load rule), each caught by the run it names, with the testbench's internal checks | the unpatched RTL must pass every run |
| `shift-sim` | every scan chain of the final netlist flushes, each on its own clock | a chain with one flop bypassed, a chain listed one cell short, and a flop moved to the other clock |
| `final-checks` | lane count, loop slack per lane, SLVT share, utilization, port-register skew and insertion, slew, load and fanout at each corner | tight limits with a lane too many, a lane too few, and a copy with slow lane loops |
| `views-check` | the abstract's size and every pin against the layout; every model arc within 2 ps of flat derated timing on its pessimistic side, and the late and early models read for setup and hold; each view SDC against the flow's SDC as sign-off reads it, port by port, at SS, TT and FF | an abstract with one pin moved, a hold arc 20 ps optimistic, a setup arc 20 ps pessimistic, an FF model with the SS clock-to-output, the late model read for hold, a port budget 10 ps off and a changed `-min` |
| `clock-insertion` | the report of each clock's insertion delay at SS and FF is complete and parses | a clock without sinks, a report with a row missing or a figure that does not parse |
| `hold-buffers` | hold cells by the class of the sink they delay, at the clock-tree and final stages, and release 1.1's bound of half of release 1.0's count and area | a results folder without the clock-tree database, a database cut short, a hold cell on a clock pin |

## Documents

- `doc/specification.rst` describes the design, its pipeline and frame, the floorplan, clocks and resets, and the verification plan.
- `doc/interface.rst` gives the ports, streams and registers, and every case where requests meet.
- `doc/integration.rst` gives placement, clock insertion delays, resets, port budgets, driver sequences, power for sixteen instances, scan hook-up and the hand-off views.
- `doc/release_notes.rst` gives releases 1.1 and 1.0, their views with their checksums, their figures and their open items.
- `doc/design_review.rst` lists the faults found in the plan, in the six-lane change and in the plan of release 1.1, their fixes and the runs that cover them.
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
make test       # the checks that CI runs on every change
make signoff    # rebuilds to GDS from a clean checkout and runs sign-off and the own checks
make views      # abstract, late and early Liberty and plain SDCs at SS, TT and FF, scan table, netlist, SPEF and GDS of the final database
make cell-counts clock-balance clock-insertion hold-buffers unit-spread   # the reports behind the run records
```

`make test` is the command CI calls, and took 9 minutes on a clean clone. `make signoff` took 115 minutes from a clean checkout in run r18 (the flow on 8 threads, sign-off with `JOBS=12`), so it runs outside CI. Builds go to `build/`, which is not part of the repository.
