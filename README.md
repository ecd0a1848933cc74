# Molonglo-FPC

Molonglo-FPC is a fixed-rate compressor for BF16 activations, which transforms every 4x4 block of a tensor and codes it into exactly 16 x RATE bits (RATE 2 to 8). Six coder lanes take one block every 16/6 cycles. The block is hardened flat in ASAP7 at 850 MHz, with a 128-bit input stream on the west edge, a 64-bit output stream on the east edge and a small register port on the north edge.

![Routed layout of molonglo at 1.176 ns, run r14](runs/r14_final.png)

The picture is the final layout of run r14: staging SRAMs at the west edge, FIFO banks at the east edge, block-floating and the transform along the south between them, and the six coder lanes in the north half.

## Targets and results

The targets are those of the requirements. Every figure comes from run r14, one `make signoff` of a clean checkout of commit 6d4e7a6, unless the table names another run (records in `runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Bit-plane loop in every lane | meets setup at SS with no timing exception | worst lane slack +434.2 ps (lane 1); lanes 0 to 5 at +467.1, +434.2, +472.7, +484.0, +485.0, +475.0 ps | r14 |
| Latency, last beat of a group to its first word | constant, at most 41 cycles | 39 cycles, spread 0, checked on every group of every bench run | r14 |
| Code | bit-exact against the model at every rate | every word of 12 bench runs, RATE 2 to 8, on the RTL, the synthesized and the final netlist | r14 |
| Throughput | one block every 16/LANES cycles | 16.000 cycles per block times LANES, at WIDTH 512 and at WIDTH 8 | r14 |
| Lanes | 6 to 8, nearest 50,000 cells as placed | 6 lanes, 49,084 standard cells as placed (50,774 at synthesis) | r14 |
| Main clock setup at SS | 1,176 ps with 5% OCV | +32.5 ps (stager issue register into block_float); in_last to in_ready +63.7 ps | r14 |
| Hold at SS and FF | met | +3.2 ps at FF, +4.6 ps at SS, both modes | r14 |
| Fabric stall | ride out 512 cycles | in_ready pattern unchanged by a 512-cycle stall at RATE 8, WIDTH 8 and 512; a longer stall first holds a beat at stall edge 682 (WIDTH 8) and 1131 (WIDTH 512) | r14 |
| Outline | 2:1, long side east-west, 54% starting utilization | die 202.176 x 103.680 um, core 197.856 x 99.360 um, 54.05% | r14 |
| Layers | M1 to M7 for signals, M8 and M9 for power | routed on M2 to M7, 0 router violations; routing, drc and lvs pass | r14 |
| Coverage | 90% of lines and branches | 100% and 100% | r14 |
| Static IR drop | at most 3% per rail | 2.45% on VDD, 2.79% on VSS, with 58.1 mW in the workload run | r14 |
| SLVT share | at most 35% of cells | 8.87% of 55,649 cells | r14 |
| Scan | nine chains, flushed | chains 0 to 7 of 1,029 flops, chain 8 of 30, each flushed on its own clock | r14 |
| Slew, load and fanout | Liberty's and the SDC's limits | 0 pins over at SS, TT and FF; worst slew 252.4 ps against 320 ps | r14 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the lock compared | r14 |

## Status

The RTL is frozen at commit e64ab0f, the six-lane design, with 50,774 cells and 6,693 um2 of standard-cell area at synthesis (8,262 flops) and six SRAM macros (3,933 um2). At 54% and 2:1 that gives a core of 197.856 x 99.360 um in a die of 202.176 x 103.680 um. From here on an RTL change needs a reason from a report, a review or a failing test.

Run r14 built the block from a clean checkout to GDS by make, ran every own check with its bad input, and ended `SIGNOFF PASS`. The ECO stage found nothing to repair there. Its repair branch was run on an earlier routed database with `ECO_REPAIR=1` (run r11e, recorded in `runs/r11_signoff.rst`). Run r12 had already signed off the design with 2.7 ps of setup margin. The SRAM clock buffers were then moved one level up the tree (run r13), which gave the margin of the table.

Open items and known weaknesses:

- Hold at FF has 3.2 ps of margin, into a FIFO bank whose model has only a typical timing view, and static IR drop on VSS is 2.79% against 3%, next to FIFO bank 1. Both pass, with little to spare.
- The six lanes are not placed as the planned 2 x 3 array. The placer spreads them, unfenced, over the north half of the space between the macro columns, and every lane's loop keeps over 420 ps of slack. The specification (Columns) gives the reason.
- Three mutants of the sign-off draw survive the bench. Each is argued equivalent in the specification's verification section.
- One stager branch, which would accept a group's last beat during a freeze at offset 3, 7 or 15, cannot be reached at six lanes and would break the freeze rule if it could (design review, F15). LANES 7 and 8 elaborate and lint in CI but are not verified.
- The kit's staging SRAM model ORs writes into the old word. The sign-off command corrects it, and the project's own simulations use a run-time copy that overwrites.

## Own checks

Beside the sign-off command, `make signoff` runs the project's own checks, each with a bad input that must fail. CI runs the first two and the pacing mutants.

| Target | What it checks | Bad input |
|---|---|---|
| `xcheck` | no control output is unknown after each reset (Icarus, four-state) | the same run without a reset |
| `check-floorplan` | outline, utilization, macros, keep-outs, pin sides and layers | a floorplan with a turned macro and pins on the wrong edge |
| `pacing-mutants` | six faults of the frame pacing, each caught by the bench run it names | the unpatched RTL must pass those runs |
| `shift-sim` | every scan chain of the final netlist flushes, each on its own clock | a chain with one flop bypassed, a chain listed one cell short, and a flop moved to the other clock |
| `final-checks` | lane count, loop slack per lane, SLVT share, utilization, port-register skew and insertion, slew, load and fanout at each corner | tight limits with a lane too many, a lane too few, and a copy with slow lane loops |

## Documents

- `doc/specification.rst` describes the design, its pipeline and frame, the floorplan, clocks and resets, and the verification plan.
- `doc/interface.rst` gives the ports, streams and registers, and every case where requests meet.
- `doc/integration.rst` gives the clocks, resets, port budgets, driver sequences, power pins and hand-off views.
- `doc/design_review.rst` lists the faults found in the plan and in the six-lane change, their fixes and the runs that cover them.
- `runs/runs.rst` lists every run that decided something, with a record of each.

## Tools

| Tool | Use | Version on the build machine |
|---|---|---|
| `signoff` | sign-off of the block (`signoff help`) | 1.6d |
| OpenROAD-flow-scripts | synthesis and flow settings for ASAP7 (`FLOW_HOME`) | installed in /opt/orfs |
| OpenROAD | floorplan to routing, timing, views | 26Q2 |
| Yosys with `read_slang` | synthesis of the SystemVerilog RTL | 0.69 |
| Verilator | the testbench and the pacing mutants | 5.046 |
| Icarus Verilog | four-state reset simulation and scan shift simulation | 13.0 |
| KLayout | GDS and the layout picture | 0.30.8 |
| Python 3 with pytest | reference model and its tests | 3.11 |
| GNU patch | the pacing mutants | from Debian |

## Build and test

```
make test       # the checks that CI runs on every change
make signoff    # rebuilds to GDS from a clean checkout and runs sign-off and the own checks
make views      # LEF, Liberty at both corners, GDS, netlist, SPEF and SDC of the final database
make cell-counts clock-balance unit-spread   # the reports behind the run records
```

`make test` is the command CI calls, and took 9 to 11 minutes on a clean clone. `make signoff` takes about 40 minutes from a clean checkout on 8 threads (runs r12 to r14), so it runs outside CI. Builds go to `build/`, which is not part of the repository.
