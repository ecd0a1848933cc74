# Molonglo-FPC final database, netlist and DEF, then timing on extracted parasitics
source [file join [file dirname [info script]] load.tcl]
read_db $results/eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)

global_connect
check_placement -verbose

# The DEF and database come before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $results/final.v

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef

foreach scene {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]
  puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    $scene $setup $setup_total $hold $hold_total]
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
