# Molonglo-FPC, flat in ASAP7: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells as placed; this is a ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop counts the SRAMs at these powers
[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# west input stream, neighbour abuts
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# east output stream, fabric router across a channel
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# clocks, resets and scan
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# figures printed by the sustained workload run
[[goal]]
figure = "bench_latency_cycles"
max = 41

[[goal]]
figure = "bench_latency_spread"
max = 0

[[goal]]
figure = "bench_lanes"
min = 6
max = 8

# One block every 16/LANES cycles. The bench measures cycles per block times
# LANES over a whole number of 16-cycle lane periods of the sustained run, so
# that 16/LANES is not rounded before the comparison.
[[goal]]
figure = "bench_lane_cycles_per_block"
max = 16.0

# The outline: a 2:1 rectangle, long side east-west, at 54% starting
# utilization of the frozen six-lane RTL (50,774 cells, 6,693 um2 of standard
# cells and 3,933 um2 of SRAM macros at synthesis): die 202.176 x 103.680 um.
[[goal]]
figure = "die_area_um2"
min = 20950.0
max = 20970.0
