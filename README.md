# Molonglo-FPC

Molonglo-FPC is a fixed-rate compressor for BF16 activations, which transforms every 4x4 block of a tensor and codes it into exactly 16 x RATE bits (RATE 2 to 8), at one block every 2 cycles. It is hardened flat in ASAP7 at 850 MHz, with a 128-bit input stream on the west edge, a 64-bit output stream on the east edge and a small register port on the north edge.

![Routed layout of molonglo at 1.176 ns, runs r06 and r09](runs/r06_final.png)

The picture is the routed design of run r06, which run r09 took through the whole sign-off: staging SRAMs at the west edge, FIFO banks at the east edge, the eight coder lanes between them.

## Targets and results

The targets are those of the requirements. Figures name the run (records in `runs/`), and all come from the frozen RTL, commit 5054200.

| Target | Required | Measured | Run |
|---|---|---|---|
| Bit-plane loop in every lane | meets setup at SS with no timing exception | worst lane slack +466.5 ps (lane 2), every lane listed by the final checks | r09 |
| Latency, last beat of a group to its first word | constant, at most 41 cycles | 39 cycles, spread 0, every group of every bench run | r09 |
| Code | bit-exact against the model at every rate | every word of 12 bench runs, RATE 2 to 8, on the RTL and the final netlist | r09 |
| Throughput | one block every 16/LANES cycles | 2.000 cycles per block with 8 lanes | r09 |
| Lanes | 6 to 8, nearest 50,000 cells as placed | 8 (59,144 cells at synthesis); 6 would be nearer, see open items | r06 |
| Main clock setup at SS | 1,176 ps with 5% OCV | +16.6 ps (staging SRAM read into block_float); in_last to in_ready +31.9 ps | r09 |
| Hold at SS and FF | met | +1.7 ps at FF, +10.5 ps at SS, both modes | r09 |
| Fabric stall | ride out 512 cycles | in_ready stays 1 through 512 cycles at RATE 8; first falls at stall edge 515 (WIDTH 8) and 619 (WIDTH 512) | r09 |
| Outline | 2:1, long side east-west, 54% starting utilization | die 214.704 x 108.000 um, core 210.384 x 103.680 um, 53.96% | r06 |
| Layers | M1 to M7 for signals, M8 and M9 for power | routed on M2 to M7, no overflow, 0 router violations; routing, drc and lvs pass | r09 |
| Coverage | 90% of lines and branches | 100% and 100% | r09 |
| Static IR drop | at most 3% per rail | 1.38% on VDD, 1.25% on VSS, with 63.3 mW in the workload run | r09 |
| SLVT share | at most 35% of cells | 8.79% of 66,750 cells | r09 |
| Scan | nine chains, flushed | chains 0 to 7 of 1,253 flops, chain 8 of 30, all flush in the shift simulation | r09 |
| Slew, load and fanout | Liberty's and the SDC's limits | two pins of one 91-load net at 0.3201 ns at FF, against 0.32 ns (open) | r09 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, electrical open; figures recorded in `runs/signoff.csv` | r09 |

## Status

The RTL is frozen at commit 5054200, with 59,144 cells and 7,838 um2 of standard-cell area at synthesis (10,054 flops) and six SRAM macros. At 54% and 2:1 that gives a core of 210.384 x 103.680 um in a die of 214.704 x 108.000 um. From here on an RTL change needs a reason from a report, a review or a failing test.

The block has been built from a clean checkout to GDS by make (run r06), and `make signoff` has run there to a verdict with every own check. Its misses were fixed in the ECO and GDS stages, and the whole sign-off of that database (run r09) ends `SIGNOFF OPEN` with 27 checks passed. Timing is met in both modes at every corner on sign-off's extraction, and routing, DRC and LVS pass.

Open (each listed in `signoff/pending` where the sign-off command judges it):

- The lane count. Eight lanes give 59,144 cells at synthesis, above the planned 50,000. Six lanes would come nearest, but the 16-cycle frame pacing that fewer lanes need is not built.
- Slew at FF on one 91-load net in the FIFO control: 0.3201 ns against 0.32 ns on two pins. The flow's own extraction puts the net inside the limit. Splitting large nets at routing (run r08) left 1,215 pins over the limit, so the fix belongs in placement, where `repair_design` sizes the buffers it inserts, together with a slew check of the flow at both corners after routing.
- Two mutants survive the bench, both argued equivalent in the specification's verification section.
- The kit's staging SRAM model ORs writes into the old word. The sign-off command corrects it. The project's own Icarus checks use a run-time copy that overwrites.
- The ECO stage's repair branch, which reroutes every signal net, has not run on a routed database of the committed RTL, because no run has needed it.

## Own checks

Beside the sign-off command, `make signoff` runs the project's own checks, each with a bad input that must fail:

| Target | What it checks | Bad input |
|---|---|---|
| `xcheck` | no control output is unknown after each reset (Icarus, four-state) | the same run without a reset |
| `check-floorplan` | outline, utilization, macros, keep-outs, pin sides and layers | a floorplan with a turned macro and pins on the wrong edge |
| `shift-sim` | every scan chain of the final netlist flushes | a chain with one flop bypassed, and a chain listed one cell short |
| `final-checks` | loop slack per lane, SLVT share, utilization, port-register skew and insertion | tight limits, and a copy with slow lane loops |

## Documents

- `doc/specification.rst` describes the design, its pipeline and timing, the floorplan, clocks and resets, and the verification plan.
- `doc/interface.rst` gives the ports, streams and registers, and every case where requests meet.
- `doc/integration.rst` gives the clocks, resets, port budgets, driver sequences, power pins and hand-off views.
- `doc/design_review.rst` lists the faults found in the plan, their fixes and the runs that cover them.

## Tools

| Tool | Use | Version on the build machine |
|---|---|---|
| `signoff` | sign-off of the block (`signoff help`) | installed command |
| OpenROAD-flow-scripts | synthesis and flow settings for ASAP7 (`FLOW_HOME`) | installed in /opt/orfs |
| OpenROAD | floorplan to routing, timing, views | 26Q2 |
| Yosys with `read_slang` | synthesis of the SystemVerilog RTL | 0.69 |
| Verilator | the testbench | 5.046 |
| Icarus Verilog | four-state reset simulation and scan shift simulation | 13.0 |
| KLayout | GDS and the layout picture | 0.30.8 |
| Python 3 with pytest | reference model and its tests | 3.11, pytest 9.2 |

## Build and test

```
make test       # the checks that CI runs on every change
make signoff    # rebuilds to GDS from a clean checkout and runs sign-off and the own checks
make views      # LEF, Liberty at both corners, GDS, netlist, SPEF and SDC of the final database
```

`make test` is the command CI calls. `make signoff` takes about three hours from a clean checkout, so it runs outside CI. Builds go to `build/`, which is not part of the repository.
