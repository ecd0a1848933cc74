# Molonglo-FPC release 1.4 sign-off of the 850 MHz grade: the STALLS and reset
# repair ECO on release 1.1's routed database (signoff/molonglo.toml), flat in ASAP7
include = "signoff/molonglo.limits.toml"
design = "design_eco.json"
patience = 4

# stage = "stitch" judges the netlist checks on an earlier database
[vars]
stage = "final"

[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/850/flow/results/$stage.odb"
gds = "build/eco/850/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/molonglo_func.sdc", "eco/constraints/stalls_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/molonglo_shift.sdc", "eco/constraints/stalls_shift.sdc"]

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
# rst_reg_n also blocks the register port's take and clears ENABLE directly,
# so a request is never taken in the edges before its synchronized reset acts.
[[crossing]]
scheme = "other"
from = ["rst_reg_n"]
to = ["u_reg_block.ctrl_enable", "u_reg_block.ctrl_rate", "u_reg_block.ctrl_last_column", "u_reg_block.cfg_error",
      "u_reg_block.acknowledge", "u_reg_block.read_data"]
modes = ["func"]
reason = "rst_reg_n gates the take of a request and clears ENABLE, with a 1 ns bound in the SDC; at an edge close to its fall these flops may resolve either way, reg_ack is 0 throughout, and the synchronized reset two or three edges later resets them all"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "outside pins, each sampled by reset_sync in its own domain; rst_reg_n also by u_stall_counter.u_clear_sync on clk, which clears the STALLS count"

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
reason = "RATE and WIDTH change only at a clk_reg edge before which ENABLE was already 0, by a write or by the register reset, so they hold from the rise of ENABLE until a clk_reg period after its fall; the pending copy loads on the rising edge of the synchronized ENABLE, at most two clk edges after its last sample of 1"

# STALLS count (specification, The STALLS crossing)
[[crossing]]
scheme = "synchroniser"
from = ["u_stall_counter.g_gate*.gray_part*", "u_stall_counter.g_gate*.count_part*"]
modes = ["func"]
reason = "the STALLS count enters clk_reg in Gray code through u_reg_block.g_stalls_sync, one bit a step; synthesis shares the top Gray bit with the count's top flop"

# Every read data bit is live with STALLS, so the constant outputs that
# release 1.1 allowed are gone.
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
reason = "scan chains are stitched by location after placement and restitched in the order of the clock tree in the release's clock-tree stage; the ECO's patch stage stitches its new flops into chain 8 and one chain on clk"

[power]
workload = "test=workload"

# The released faults patch rtl/ and tb/, which this configuration reads only
# through its patched copies, so they stay with the release configurations.

# The ECO's own targets, set before its first run (README, Release 1.3):
# setup at SS at least +25 ps, hold at SS and FF in both modes at least
# +6 ps, workload power at TT at most release 1.1's 57.77 mW plus 0.3 mW, static
# IR drop at most 2.7%, port-register skew within 5% of the clk period, and at
# most twice the 577 cells of the patch's synthesis added (150 flops, 4 clock
# gates, 384 gates and 39 buffers). The targets stay as set for release 1.4,
# whose patch adds the reset repairs' cones to the same ECO.
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "power_mw"
max = 58.07

[[goal]]
figure = "ir_drop_pct"
max = 2.7

[[goal]]
figure = "port_skew_ns"
max = 0.0588

[[goal]]
figure = "cells_added"
max = 1154

# The start is the grade's routed release database as make rebuilds it. Only
# the patch's cells, the repair cells and the fill around them may differ.
[frozen]
start = "build/flow/results/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = ["_52789_", "_52793_", "_52798_", "_52801_", "_52804_", "_52807_", "_52810_", "_52813_",
          "tie_split_4", "tie_split_5", "_88607_", "_88609_", "_88611_", "_88613_", "_88616_", "_88617_",
          "_88618_", "_88619_", "_88620_", "_88622_", "_88625_", "_88627_", "_88630_", "_88632_", "_88634_",
          "_88636_", "_88638_", "_88640_", "_88642_", "_88644_", "_88646_", "_88648_", "_88650_", "_88652_",
          "_90611_", "_90619_", "_90624_", "_90627_", "_90630_", "_90632_", "_90662_", "_92547_", "_92548_",
          "_92571_", "_92577_", "u_line_stager.u_stream_ready/_4_", "_52784_", "_52787_", "_52790_",
          "_52792_", "_52797_", "_52799_", "_52800_", "_52802_", "_52803_", "_52806_", "_52809_", "_52812_",
          "_88604_", "_88608_", "_88610_", "_88601_", "_88612_", "_88615_", "_88621_", "_88624_", "_88626_",
          "_88628_", "_88631_", "_88633_", "_88635_", "_88637_", "_88639_", "_88641_", "_88643_", "_88645_",
          "_88647_", "_88649_", "_88651_", "_90610_", "place3965", "_90622_", "_90623_", "_90625_", "_90626_",
          "_90628_", "_90629_", "input134", "_90631_", "_52794_", "_90661_", "_92546_", "_88614_", "_88606_",
          "_92570_", "u_line_stager.u_stream_ready/_3_", "_52791_", "_52796_", "_88603_", "_88598_",
          "_88600_", "_88623_", "_90621_", "_88605_", "u_line_stager.u_stream_ready/_2_", "_92544_",
          "_92545_", "_52795_", "_88599_", "_90620_", "_88602_", "_52785_", "_52776_", "_52782_", "_52740_",
          "_52767_", "_52775_", "_52781_", "_52747_", "_52755_", "_52760_", "_52764_", "_52766_", "_52770_",
          "_52774_", "_52779_", "_52780_", "_52741_", "_52742_", "_52743_", "_52745_", "_52746_", "_52752_",
          "_52754_", "_52758_", "_52759_", "_52763_", "_52739_", "_52769_", "_52771_", "_52773_", "input133",
          "_52751_", "_52757_", "_52749_", "_52762_", "_52768_", "_52761_", "_52772_", "_52756_", "_52738_",
          "_52737_", "clkbuf_0_clk_reg", "clkbuf_2_0__f_clk_reg", "clkbuf_2_1__f_clk_reg",
          "clkbuf_2_2__f_clk_reg", "clkbuf_2_3__f_clk_reg", "clkload530"]
reason = "the gates, tie cells and buffers of the changed cones that the patch sweeps (eco_removed.txt of the patch stage), and the clk_reg tree, which the ECO builds again for its 115 sinks; fill, which the check does not count, is removed only where new cells go in the patch and clock stages, and laid again by the repair stage"

# hand-off views of the ECO, committed from its release run; the abstract
# is release 1.1's, which both grades and both releases share
[[rebuilt]]
committed = "views/molonglo.lef"
built = "build/eco/850/flow/views/molonglo.lef"

[[rebuilt]]
committed = "views/eco/molonglo_*.lib"
built = "build/eco/850/flow/views/molonglo_*.lib"

[[rebuilt]]
committed = "views/eco/molonglo_scan.txt"
built = "build/eco/850/flow/views/molonglo_scan.txt"

[[rebuilt]]
committed = "views/eco/molonglo_*.sdc"
built = "build/eco/850/flow/views/molonglo_*.sdc"
