# Molonglo-FPC

Molonglo-FPC is a fixed-rate compressor for BF16 activations, which transforms every 4x4 block of a tensor and codes it into exactly 16 x RATE bits (RATE 2 to 8), at one block every 2 cycles. It is hardened flat in ASAP7 at 850 MHz, with a 128-bit input stream on the west edge, a 64-bit output stream on the east edge and a small register port on the north edge.

![Routed layout of molonglo](runs/layout.png)

## Targets and results

The targets are those of the requirements. Each measured figure will name the run and commit it comes from.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Bit-plane loop in every lane | meets setup at SS with no timing exception, worst loop path reported per lane | not yet measured | | |
| Latency, last beat of a group to its first word | constant, at most 41 cycles | not yet measured | | |
| Code | bit-exact against the model at every rate | not yet measured | | |
| Throughput | one block every 16/LANES cycles (2 cycles with 8 lanes) | not yet measured | | |
| Lanes | 6 to 8 | not yet measured | | |
| Main clock | 1,176 ps setup at SS, 0.63 V, 100 C with 5% OCV, hold at SS and FF | not yet measured | | |
| Register clock | 10 ns, asynchronous to the main clock | not yet measured | | |
| Clock uncertainty | setup 35 ps, hold 8 ps | not yet measured | | |
| Port budgets | 470 ps west stream, 590 ps east stream, 4.5 ns register port | not yet measured | | |
| Scan | full scan with synchronous reset, shift at 100 MHz | not yet measured | | |
| Outline | 2:1, long side east-west, 54% starting utilization | not yet measured | | |
| Layers | M1 to M7 for signals, M8 and M9 for power | not yet measured | | |
| Static IR drop | at most 3% per rail | not yet measured | | |
| SLVT share | at most 35% of cells | not yet measured | | |
| Sign-off | SIGNOFF PASS | not yet measured | | |

## Status

Closed: nothing yet.

Open: everything. The specification is written. The reference model, the RTL, the testbench, the flow scripts and the sign-off runs are still to come, and the design is not signed off.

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
