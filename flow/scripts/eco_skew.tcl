# Molonglo-FPC ECO clock delays: a buffer of its own ahead of each listed clock sink
source [file join [file dirname [info script]] load.tcl]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $results/$input.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start cells stay where they are
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# delay buffers
global_route -start_incremental
set index 0
foreach {sink cell} $::env(ECO_CLOCK_DELAYS) {
  incr index
  set pin [get_pins $sink]
  set owner [$block findInst [get_full_name [$pin instance]]]
  lassign [$owner getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_clock_delay_$index -net_name eco_clock_delay_$index
  puts "ECO: $cell ahead of $sink"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Full detailed route on the updated guides, as in the repair stage
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route \
  -output_drc $reports/${output}_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
global_connect
write_db $results/$output.odb

# slack on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/${output}_after.spef
read_spef -corner slow $results/${output}_after.spef
read_spef -corner fast $results/${output}_after.spef
foreach scene {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  puts [format "After ECO, corner %s: setup WNS %.1f ps, hold WNS %.1f ps" $scene $setup $hold]
}
