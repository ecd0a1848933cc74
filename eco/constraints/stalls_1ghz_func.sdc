# Molonglo-FPC release 1.4, ECO bounds in the functional mode of the 1 GHz grade (times in ps)
# Read after the released SDC of the grade and mode.

# rst_reg_n into clk
# rst_reg_n also clears the STALLS count through a two-flop synchronizer on
# clk, which it must reach within one clk period.
set stalls_clear_input [get_pins u_stall_counter.u_clear_sync.stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_reg_n] -to $stalls_clear_input
set_false_path -hold -from [get_ports rst_reg_n] -to $stalls_clear_input

# rst_reg_n into the register block
# rst_reg_n also blocks the register port's take and clears ENABLE. With a
# bound of 1 ns, a request is refused at every clk_reg edge that rst_reg_n
# precedes low by more than 1 ns at the port, while the synchronizer may see
# the fall one edge later.
set register_take_inputs [get_pins {u_reg_block.acknowledge*/D u_reg_block.read_data*/D u_reg_block.ctrl_*/D u_reg_block.cfg_error*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_reg_n] -to $register_take_inputs
set_false_path -hold -from [get_ports rst_reg_n] -to $register_take_inputs

# clk to clk_reg
# The count crosses in Gray code through a two-flop synchronizer per bit. A
# bound of one clk period keeps the bits' skew below a period, so that a
# sample is one of two neighbouring counts. Synthesis shares the top Gray bit
# with the count's top flop, so the count flops are named as sources too.
set stalls_flops [get_cells {u_stall_counter.g_gate*.gray_part* u_stall_counter.g_gate*.count_part*}]
set stalls_sync_inputs [get_pins u_reg_block.g_stalls_sync*.u_stalls_sync.stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from $stalls_flops -to $stalls_sync_inputs
set_false_path -hold -from $stalls_flops -to $stalls_sync_inputs
