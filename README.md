# Molonglo-FPC

Molonglo-FPC is a fixed-rate compressor for BF16 activations, which transforms every 4x4 block of a tensor and codes it into exactly 16 x RATE bits (RATE 2 to 8). Six coder lanes take one block every 16/6 cycles. The block is hardened flat in ASAP7 at 850 MHz, with a 128-bit input stream on the west edge, a 64-bit output stream on the east edge and a small register port on the north edge.

![Routed layout of molonglo at 1.176 ns, run r16](runs/r16_final.png)

The picture is the final layout of run r16: staging SRAMs at the west edge, FIFO banks at the east edge, block-floating and the transform along the south between them, and the six coder lanes in the north half.

## Targets and results

The targets are those of the requirements. Every figure comes from run r16, one `make signoff` of a clean checkout of commit dbc5b74 (release 1.0) followed by `signoff run --release` on the same build. Commit d8e9cbe records the run (records in `runs/`, excerpts in `runs/r16_signoff_excerpt.txt` and `runs/r16_release_excerpt.txt`).

| Target | Required | Measured (run r16) |
|---|---|---|
| Bit-plane loop in every lane | meets setup at SS with no timing exception | worst lane slack +436.4 ps (lane 1); lanes 0 to 5 at +467.9, +436.4, +470.9, +485.5, +481.6, +474.1 ps |
| Latency, last beat of a group to its first word | constant, at most 41 cycles | 39 cycles, spread 0, checked on every group of every bench run |
| Code | bit-exact against the model at every rate | every word of 12 bench runs, RATE 2 to 8, on the RTL, the synthesized and the final netlist |
| Throughput | one block every 16/LANES cycles | 16.000 cycles per block times LANES, at WIDTH 512 and at WIDTH 8 |
| Lanes | 6 to 8, nearest 50,000 cells as placed | 6 lanes, 49,084 standard cells as placed (50,774 at synthesis) |
| Main clock setup at SS | 1,176 ps with 5% OCV | +34.9 ps (stager issue register into block_float); in_last to in_ready +63.7 ps |
| Hold at SS and FF | met, and +6 ps for a chip with sixteen copies | +7.3 ps at FF and +15.2 ps at SS (functional), +8.6 and +15.2 ps (shift) |
| Fabric stall | ride out 512 cycles | in_ready pattern unchanged by a 512-cycle stall at RATE 8, WIDTH 8 and 512; a longer stall first holds a beat at stall edge 682 (WIDTH 8) and 1131 (WIDTH 512) |
| Outline | 2:1, long side east-west, 54% starting utilization | die 202.176 x 103.680 um (20,962 um2), core 197.856 x 99.360 um, 54.05% |
| Layers | M1 to M7 for signals, M8 and M9 for power | routed on M2 to M7, 0 router violations; routing, drc and lvs pass |
| Coverage | 90% of lines and branches | 100% and 100% |
| Static IR drop | at most 3% per rail, 2.7% for a chip with sixteen copies | 1.51% on VDD, 1.27% on VSS, with 58.1 mW in the workload run |
| SLVT share | at most 35% of cells | 8.82% of 55,935 cells |
| Scan | nine chains, flushed | chains 0 to 7 of 1,029 flops, chain 8 of 30, each flushed on its own clock |
| Slew, load and fanout | Liberty's and the SDC's limits | 0 pins over at SS, TT and FF; worst slew 252.3 ps against 320 ps |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS from the signed-off database | all built by `make signoff`; abstract, models at SS, TT and FF and scan table committed in `views` and rebuilt equal; views check passes |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in the ordinary run and with `--release`, 31 checks passed each time, the lock, the committed views, the nine bench faults and the recorded figures compared |

## Status

Release 1.0 is described in `doc/release_notes.rst`. The RTL is frozen at commit e64ab0f, the six-lane design, with 50,774 cells and 6,693 um2 of standard-cell area at synthesis (8,262 flops) and six SRAM macros (3,933 um2).

Run r15 found the causes of the two thin margins of run r14. The FIFO banks stood beyond the M7 straps, so their current ran along M6, and they now have M7 straps of their own. Detailed routing took about 7 ps of hold from the shortest paths after their last repair, so the ECO stage now repairs hold below 6 ps on extracted parasitics. Run r16 built the release content from a clean checkout, made the views, ran every own check with its bad input, and ended `SIGNOFF PASS` twice. A second build of the same commit (run r16b) gave the same GDS checksum.

Open items and known weaknesses:

- The six lanes are not placed as the planned 2 x 3 array. The placer spreads them, unfenced, over the north half of the space between the macro columns, and every lane's loop keeps over 430 ps of slack. The specification (Columns) gives the reason.
- Three mutants of the sign-off draw survive its bench, which sees the ports alone. The testbench's internal checks catch each of them, in CI and as sign-off faults.
- One stager branch, which would accept a group's last beat during a freeze at offset 3, 7 or 15, cannot be reached at six lanes and would break the freeze rule if it could (design review, F15). LANES 7 and 8 elaborate and lint in CI but are not verified.
- The timing models carry no on-chip variation, and the kit's SRAM models are typical-only, so figures that rest on them are estimates (integration notes, Views handed over).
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
| `views-check` | the abstract's size and every pin against the layout, and each model's boundary arcs against flat timing within 2 ps | an abstract with one pin moved, a model with one arc 20 ps off |
| `clock-insertion` | the report of each clock's insertion delay at SS and FF is complete and parses | a clock without sinks, a report with a row missing or a figure that does not parse |

## Documents

- `doc/specification.rst` describes the design, its pipeline and frame, the floorplan, clocks and resets, and the verification plan.
- `doc/interface.rst` gives the ports, streams and registers, and every case where requests meet.
- `doc/integration.rst` gives placement, clock insertion delays, resets, port budgets, driver sequences, power for sixteen instances, scan hook-up and the hand-off views.
- `doc/release_notes.rst` gives release 1.0, its views with their checksums, its figures and its open items.
- `doc/design_review.rst` lists the faults found in the plan and in the six-lane change, their fixes and the runs that cover them.
- `runs/runs.rst` lists every run that decided something, with a record of each.

## Tools

| Tool | Use | Version on the build machine |
|---|---|---|
| `signoff` | sign-off of the block (`signoff help`) | 1.6d |
| OpenROAD-flow-scripts | synthesis and flow settings for ASAP7 (`FLOW_HOME`) | installed in /opt/orfs |
| OpenROAD | floorplan to routing, timing, views | 26Q2 |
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
make views      # abstract, Liberty at SS, TT and FF, scan table, netlist, SPEF, SDC and GDS of the final database
make cell-counts clock-balance clock-insertion unit-spread   # the reports behind the run records
```

`make test` is the command CI calls, and took 10 minutes on a clean clone of the release commit. `make signoff` took 86 minutes from a clean checkout on 8 threads in run r16, beside a second build, so it runs outside CI. Builds go to `build/`, which is not part of the repository.
