# Molonglo-FPC sign-off, flat in ASAP7
include = "signoff/molonglo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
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

# scan is compared in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[power]
workload = "test=workload"
