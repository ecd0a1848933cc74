# Molonglo-FPC scan shift mode of the 1 GHz grade (times in ps, loads in fF)

# clk, chains 0 to 7
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clk_reg, chain 8
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift selects SI at every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# in_ready takes the 4 fF of the other ports, because the specification's
# 2 fF west load holds in the functional mode only.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports in_ready]
set_load 10 [get_ports {out_valid out_last out_data[*]}]
set_load 4 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set clk_reg_outside [at_mean_arrival clk_reg]

# scan chains, north edge
# The tester drives and samples the chains at half the shift period
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 5000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$clk_reg_outside -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$clk_reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$clk_reg_outside -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$clk_reg_outside -min 0 [get_ports {scan_out[8]}]

# functional ports
# In shift every flop takes SI, so nothing that the stream and register ports
# carry is captured. Their paths are bounded by one shift period in place of
# the functional port budgets.
set functional_inputs [get_ports {in_valid in_last in_data[*] out_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {in_ready out_valid out_last out_data[*] reg_ack reg_rdata[*]}]
set_max_delay 10000 -from $functional_inputs
set_max_delay 10000 -to $functional_outputs

# rst_n, asynchronous
# rst_n is sampled only by its two-flop synchronizer, so it needs no hold check,
# and it must reach the first stage within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset_sync.stage1*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset_sync.stage1*/D]
# rst_n gates in_ready and out_valid directly, within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
set_false_path -hold -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]

# rst_reg_n, asynchronous
# rst_reg_n is sampled only by its own two-flop synchronizer, within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_pins u_reset_sync_reg.stage1*/D]
set_false_path -hold -from [get_ports rst_reg_n] -to [get_pins u_reset_sync_reg.stage1*/D]
# rst_reg_n gates reg_ack and reg_rdata directly, within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_ports {reg_ack reg_rdata[*]}]
set_false_path -hold -from [get_ports rst_reg_n] -to [get_ports {reg_ack reg_rdata[*]}]

# clk_reg to clk
# The two shift clocks come from separate tester pins and stay asynchronous.
# The crossings keep the bounds of the functional mode, scaled to the shift
# period, because their first stages can still go metastable.
set enable_flop [get_cells u_reg_block.ctrl_enable*]
set enable_sync_input [get_pins u_cfg_cross.u_enable_sync.stage1*/D]
set_max_delay 10000 -ignore_clock_latency -from $enable_flop -to $enable_sync_input
set_false_path -hold -from $enable_flop -to $enable_sync_input
# RATE and WIDTH to their pending copy, bounded like ENABLE so their skew stays inside one period.
set field_flops [get_cells {u_reg_block.ctrl_rate* u_reg_block.ctrl_last_column*}]
set pending_inputs [get_pins {u_cfg_cross.pending_rate*/D u_cfg_cross.pending_last_column*/D}]
set_max_delay 10000 -ignore_clock_latency -from $field_flops -to $pending_inputs
set_false_path -hold -from $field_flops -to $pending_inputs

# clk to clk_reg
# BUSY enters clk_reg through a two-flop synchronizer, bounded to one shift period.
set busy_flop [get_cells u_cfg_cross.busy*]
set busy_sync_input [get_pins u_reg_block.u_busy_sync.stage1*/D]
set_max_delay 10000 -ignore_clock_latency -from $busy_flop -to $busy_sync_input
set_false_path -hold -from $busy_flop -to $busy_sync_input
