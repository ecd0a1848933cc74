# Molonglo-FPC at 1 GHz, flat in ASAP7: the limits of the faster speed grade
kind = "block"
kit = "asap7"

# the same design as the 850 MHz grade, about 50,000 cells as placed; a ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop counts the SRAMs at the 850 MHz figures scaled to 1 GHz,
# since their power per access does not change
[power.macro_mw]
fakeram_256x128 = 4.71
fakeregfile_128x64 = 2.36

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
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

# The stream budgets keep their share of the clock period: 40% on the west
# side, where the neighbour abuts, and 50% on the east side, where the fabric
# router sits across a channel (470 and 590 ps of 1,176 ps at 850 MHz)

# west input stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# east output stream
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# register port on clk_reg, which keeps its 10 ns period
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

[[goal]]
figure = "bench_lane_cycles_per_block"
max = 16.0

# BF16 bytes in per nanosecond: LANES blocks of 32 bytes every 16 cycles
[[goal]]
figure = "throughput_gb_s"
value = "bench_lanes * 32.0 / (bench_lane_cycles_per_block * period_ns)"
min = 12.0

# Power in the workload run at TT: the 850 MHz grade's energy per block
# (57.77 mW in release 1.1, 67.9 mW at 1 GHz) and 6% for faster cells
[[goal]]
figure = "power_mw"
max = 72.0

# the outline of the 850 MHz grade, so that either grade fits one slot
[[goal]]
figure = "die_area_um2"
min = 20950.0
max = 20970.0
