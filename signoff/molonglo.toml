# Molonglo-FPC sign-off, flat in ASAP7
include = "signoff/molonglo.limits.toml"
design = "design.json"
patience = 4

# stage = "stitch" judges the netlist checks on an earlier database
[vars]
stage = "final"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/$stage.odb"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/molonglo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/molonglo_shift.sdc"]

# Scan port budgets, which the specification leaves to the block: half the
# period of the chain's clock in each mode (Molonglo-FPC interface, Modes)
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# kit macros; the register file's own model has the pins of its views
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# asynchronous reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "outside pins, sampled by reset_sync in their own domain"

# configuration crossing (specification, Clocks and the configuration crossing)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.ctrl_enable"]
modes = ["func"]
reason = "CTRL.ENABLE enters clk through u_cfg_cross.u_enable_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.busy"]
modes = ["func"]
reason = "BUSY enters clk_reg through u_reg_block.u_busy_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.ctrl_rate", "u_reg_block.ctrl_last_column"]
to = ["u_cfg_cross.pending_rate", "u_cfg_cross.pending_last_column"]
modes = ["func"]
reason = "RATE and WIDTH change in a write only while ENABLE is 0, and the pending copy loads on the rising edge of the synchronized ENABLE; this release resets them with ENABLE, so a register reset can change them under a capture, which release 1.4 repairs"

# register bits that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["reg_rdata[3]", "reg_rdata[4]", "reg_rdata[5]", "reg_rdata[6]", "reg_rdata[7]",
         "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]", "reg_rdata[16]", "reg_rdata[17]",
         "reg_rdata[18]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]",
         "reg_rdata[31]"]
reason = "bits outside every register field read 0; WIDTH is a multiple of 8, so its low three bits read 0, and INFO.LANES is 6, so bit 3 reads 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]",
         "reg_wdata[7]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits outside the CTRL and STATUS fields are ignored on writes"

# scan is compared in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, then restitched in the order of the clock tree in the clock-tree stage, before any hold repair"

[power]
workload = "test=workload"

# Bench mutants of the project (specification, Verification plan)
# The frame pacing faults show at the ports. The clock-gate enables and the
# crossing's load rule are seen only by the bench's internal checks, which the
# sign-off bench leaves out, so those three run the bench with them.
[[fault]]
patch = "tests/cases/mutants/frame_not_held.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/mutants/frame_restart.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/mutants/frame_reset_value.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/mutants/slot_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/mutants/eight_lane_rule.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/mutants/fifo_own_block.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/mutants/crossing_load_every_edge.patch"
command = "make internal-bench RUN=+test=registers"
says = "BENCH FAIL pending RATE and WIDTH changed"

[[fault]]
patch = "tests/cases/mutants/transform_gate_test_enable.patch"
command = "make internal-bench RUN=+test=pacing"
says = "BENCH FAIL clock gate u_block_transform.g_stage[4].u_gate open"

[[fault]]
patch = "tests/cases/mutants/align_gate_stuck_open.patch"
command = "make internal-bench RUN=+test=pacing"
says = "BENCH FAIL clock gate u_block_float.u_align_gate open"

# Release 1.1 spends no more standard-cell area and workload power than
# release 1.0 (run r16: 7,865.22 um2 and 58.14 mW at TT).
[[goal]]
figure = "cell_area_um2"
max = 7865.0

[[goal]]
figure = "power_mw"
max = 58.14

# hand-off views that a chip team reads, committed from the release run
[[rebuilt]]
committed = "views/molonglo.lef"
built = "build/flow/views/molonglo.lef"

[[rebuilt]]
committed = "views/molonglo_*.lib"
built = "build/flow/views/molonglo_*.lib"

[[rebuilt]]
committed = "views/molonglo_scan.txt"
built = "build/flow/views/molonglo_scan.txt"

[[rebuilt]]
committed = "views/molonglo_*.sdc"
built = "build/flow/views/molonglo_*.sdc"
