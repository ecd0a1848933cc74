# Molonglo-FPC routing on M2 to M7, with fill ahead of detailed routing
source [file join [file dirname [info script]] load.tcl]
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]

# M1 carries the cells' pins and rails, M8 and M9 the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 and M3 give up the most tracks to pin access
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# global route
pin_access
global_route -congestion_iterations 30 \
  -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair with global-route parasitics
# Short paths lose about 7 ps of hold at FF from these estimates to the
# extracted routing (run r14: +10.0 ps here, +3.2 ps at sign-off). A margin of
# 17 ps left over 4,000 endpoints to repair, which had not finished in 16
# minutes, so the ECO stage repairs the rest on extracted parasitics.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [grade_setting route_setup_margin 0] -repair_tns 100 \
  {*}[grade_setting route_setup_args {}]
grade_step route_repair
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# the rules change.
if {[check_antennas] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# fill
# Decaps placed after routing can break spacing to the wires, so the rows are
# filled first and the router sees the fill cells.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_guides $results/route.guide

# detailed route
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $results/route_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1
check_antennas
write_db $results/route.odb
