# Molonglo-FPC

Molonglo-FPC is a fixed-rate compressor for BF16 activations, which transforms every 4x4 block of a tensor and codes it into exactly 16 x RATE bits (RATE 2 to 8), at one block every 2 cycles. It is hardened flat in ASAP7 at 850 MHz, with a 128-bit input stream on the west edge, a 64-bit output stream on the east edge and a small register port on the north edge.

![Placed layout of molonglo at 1.176 ns, run r02](runs/layout.png)

The picture is the placed design of run r02: staging SRAMs at the west edge, FIFO banks at the east edge, the eight coder lanes between them.

## Targets and results

The targets are those of the requirements. Figures name the run (records in `runs/`) and the RTL commit they come from. The design is not signed off.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Bit-plane loop in every lane | meets setup at SS with no timing exception | worst lane slack +497 ps at placement (lane 5), every lane listed | r02 | 737702d |
| Latency, last beat of a group to its first word | constant, at most 41 cycles | 39 cycles, spread 0, every group of every bench run | bench | 737702d |
| Code | bit-exact against the model at every rate | every word of 12 bench runs, RATE 2 to 8 | bench | 737702d |
| Throughput | one block every 16/LANES cycles | 2.000 cycles per block with 8 lanes | bench | 737702d |
| Lanes | 6 to 8, nearest 50,000 cells as placed | 8 (59,292 cells at synthesis, 56,870 placed plus 3,022 taps before the clock tree); 6 would be nearer, see open items | r02 | 737702d |
| Main clock setup at SS | 1,176 ps with 5% OCV | WNS -4.6 ps at placement | r02 | 737702d |
| Hold at SS and FF | met | -0.1 ps at FF on the extracted final database of an earlier RTL | r03 | before 737702d |
| Fabric stall | ride out 512 cycles | in_ready stays 1 through 512 cycles at RATE 8; first falls at stall edge 515 (WIDTH 8) and 619 (WIDTH 512) | bench | 737702d |
| Outline | 2:1, long side east-west, 54% starting utilization | die 215.6 x 108.0 um, core 211.2 x 103.7 um, 54.0% | r02 | 737702d |
| Layers | M1 to M7 for signals, M8 and M9 for power | routed on M2 to M7 with no router violation, GDS streamed | r03 | before 737702d |
| Coverage | 90% of lines and branches | 100% and 100% | coverage | 737702d |
| Static IR drop | at most 3% per rail | not yet measured | | |
| SLVT share | at most 35% of cells | 8.8% of placed cells (no script of the project's own yet) | r02 | 737702d |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 16 checks passed, misses in `signoff/pending` | r04 | before 737702d |

## Status

Closed: the RTL at full size with eight lanes, the reference model and the self-checking testbench (all runs pass, latency 39 at every rate, 100% line and branch coverage, mutants at the sign-off bar), constraints for both modes, and the flow through placement at 1.176 ns within 5 ps of the period at SS.

Open (each listed in `signoff/pending` where the sign-off command judges it):

- The lane count. Eight lanes give 59,292 cells at synthesis, above the planned 50,000 as placed. Six lanes would come nearest, but the 16-cycle frame pacing that fewer lanes need is not built.
- Setup at SS misses by 4.6 ps on the port-to-port path from `in_last` to `in_ready`.
- The clock trees, routing and GDS have been run only on an earlier RTL (run r03, -22.3 ps setup at SS on the same port path, -0.1 ps hold at FF). The SRAM clock pins need leaves chosen by latency. The whole sign-off run on that database (run r04) passes drc, lvs, routing, grid and placement, and ends `SIGNOFF FAIL` on the misses listed in `signoff/pending`. `make signoff` rebuilds to GDS and runs the command with the reset and floorplan checks, but the project's own scripts for the SLVT share, port-register skew, loop slack on the final run and the scan shift simulation are not written yet.
- Two mutants survive the bench, both argued equivalent in the specification's verification section. A third was caught by an exact stall check.
- The kit's staging SRAM model ORs writes into the old word. The sign-off command corrects it. The project's own Icarus reset check uses a run-time copy that overwrites.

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
| OpenROAD | floorplan to routing, timing | 26Q2 |
| Yosys with `read_slang` | synthesis of the SystemVerilog RTL | 0.69 |
| Verilator | the testbench | 5.046 |
| Icarus Verilog | four-state reset simulation | 13.0 |
| KLayout | GDS and the layout picture | 0.30.8 |
| Python 3 with pytest | reference model and its tests | 3.11, pytest 9.2 |

## Build and test

```
make test       # the checks that CI runs on every change
make signoff    # rebuilds to GDS from a clean checkout and runs sign-off
```

`make test` is the command CI calls. `make signoff` takes hours, so it runs outside CI. Builds go to `build/`, which is not part of the repository.
