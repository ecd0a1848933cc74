# Molonglo-FPC ECO clock delays: a buffer of its own ahead of each listed clock
# sink, then a repair round to the grade's wider setup margin, with every start
# cell kept in place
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

# start cells, those of the release database, as they stand
set channel [open $::env(ECO_START_DEF)]
set def [read $channel]
close $channel
set components [string range $def [string first "\nCOMPONENTS " $def] [string first "\nEND COMPONENTS" $def]]
set start_cells {}
set start_masters [dict create]
foreach {line name} [regexp -all -inline -line {^\s*- (\S+) } $components] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend start_cells $inst
    dict set start_masters $name [[$inst getMaster] getName]
  }
}

remove_fillers
global_route -start_incremental

# delay buffers
# The buffer and its net get names of their own: insert_buffer numbers both,
# and equal names make the netlist illegal.
set index 0
foreach {sink cell} $::env(ECO_CLOCK_DELAYS) {
  incr index
  set pin [get_pins $sink]
  set owner [$block findInst [get_full_name [$pin instance]]]
  lassign [$owner getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_clock_delay_buffer_$index -net_name eco_clock_delay_net_$index
  puts "ECO: $cell ahead of $sink"
}

# repair on the routed parasitics of the input
define_process_corner -ext_model_index 0 X
read_spef -corner slow $results/${input}_after.spef
read_spef -corner fast $results/${input}_after.spef
repair_design -slew_margin 10 -cap_margin 10
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -skip_buffer_removal
set_dont_use $hold_cells
repair_timing -setup -setup_margin [grade_setting eco_setup_margin 0] -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -skip_buffer_removal

# A start cell that the repair made wider keeps its new size only where the
# row beside it is free; otherwise it goes back to its start master.
set start_cells [lmap name [dict keys $start_masters] {$block findInst $name}]
set start_cells [lsearch -all -inline -not -exact $start_cells NULL]
set rows [dict create]
foreach inst $start_cells {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set db [ord::get_db]
set reverted 0
foreach inst $start_cells {
  set name [$inst getName]
  set start_master [dict get $start_masters $name]
  if {[[$inst getMaster] getName] eq $start_master} continue
  set box [$inst getBBox]
  foreach other [dict get $rows [$box yMin]] {
    lassign $other x0 x1 other_name
    if {$other_name ne $name && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      $inst swapMaster [$db findMaster $start_master]
      incr reverted
      break
    }
  }
}
puts "ECO: $reverted resized start cells sent back to their start size for want of room"

# new cells legalized with every start cell locked
set locked {}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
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

# every signal net carries a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "ECO: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}

# slack on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/${output}_after.spef
read_spef -corner slow $results/${output}_after.spef
read_spef -corner fast $results/${output}_after.spef
foreach scene {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  puts [format "After ECO, corner %s: setup WNS %.1f ps, hold WNS %.1f ps" $scene $setup $hold]
}
