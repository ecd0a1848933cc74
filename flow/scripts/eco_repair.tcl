# Molonglo-FPC ECO repair on extracted parasitics, with every start cell kept in place
source [file join [file dirname [info script]] load.tcl]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $results/$input.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Shift paths are repaired with the functional ones
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

proc extract {name} {
  global results
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/$name.spef
  read_spef -corner slow $results/$name.spef
  read_spef -corner fast $results/$name.spef
}

# Slew, load and fanout misses at either corner, counted from the check report
# because sta::max_fanout_violation_count crashed on the run r11 database.
proc electrical_violations {name} {
  global reports
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits \
    > $reports/$name.rpt
  set channel [open $reports/$name.rpt]
  set count [regexp -all -line {\(VIOLATED\)$} [read $channel]]
  close $channel
  return $count
}

# worst setup and hold slack over both corners, in ps
proc slack_summary {label} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach scene {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    puts [format "%s, corner %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $scene $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  return [list $worst_setup $worst_hold]
}

# extracted parasitics of the routed design
# Extraction drops the router's patches from the database in memory, so a
# database is never written after it. Run r06 wrote one and lost them, which
# gave thousands of corner-spacing and via-enclosure errors at sign-off.
define_process_corner -ext_model_index 0 X
extract ${output}_before
lassign [slack_summary "Before ECO"] worst_setup worst_hold
set electrical [electrical_violations ${output}_electrical_before]
puts "Before ECO: $electrical slew, load and fanout violations at either corner"

# Hold below 6 ps counts as a miss, because a chip that times sixteen copies
# flat reads hold inside the block a few ps worse than the block alone.
set hold_target 6.0
# Setup below the grade's target counts as a miss too (0 ps unless the grade
# sets one).
set setup_target [grade_setting eco_setup_target 0.0]
# ECO_REPAIR=1 runs the repair branch on a database without misses as well
set forced [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"}]
if {$worst_setup >= $setup_target && $worst_hold >= $hold_target && $electrical == 0 && !$forced} {
  puts "ECO: no setup, hold or electrical miss, database unchanged"
  file copy -force $results/$input.odb $results/$output.odb
  exit
}

# Cells as they stand, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} continue
  lassign [$inst getLocation] x y
  dict set before [$inst getName] "[[$inst getMaster] getName] $x $y [$inst getOrient]"
}

# Start cells are the release database's. The patch's cells and the buffers
# of earlier rounds may move and grow like any repair cell.
set channel [open $::env(ECO_START_DEF)]
set def [read $channel]
close $channel
set components [string range $def [string first "\nCOMPONENTS " $def] [string first "\nEND COMPONENTS" $def]]
set release [dict create]
foreach {line name} [regexp -all -inline -line {^\s*- (\S+) } $components] {
  dict set release $name 1
}
set start_cells 0
dict for {name state} $before {
  if {[dict exists $release $name]} {
    incr start_cells
  }
}
puts "ECO repair: $start_cells start cells of [dict size $release] in the release database, [expr {[dict size $before] - $start_cells}] cells of the ECO"

# repair on extracted parasitics
# Every start cell keeps its place: the repair may add buffers, resize cells
# and swap their threshold voltage, but never removes a cell, and a resized
# start cell keeps its origin. Fill comes out so that the repair finds room,
# and is laid again after; the frozen check does not count fill.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -skip_buffer_removal
set_dont_use $hold_cells
repair_timing -setup -setup_margin [grade_setting eco_setup_margin 0] -repair_tns 100 \
  -skip_buffer_removal {*}[grade_setting eco_setup_args {}]

# A start cell that the repair made wider keeps its new size only where the
# row beside it is free; otherwise it goes back to its start master.
set rows [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || ![dict exists $release [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set kept 0
set reverted 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || ![dict exists $release $name]} continue
  set start_master [lindex [dict get $before $name] 0]
  if {[[$inst getMaster] getName] eq $start_master} continue
  set box [$inst getBBox]
  set blocked 0
  foreach other [dict get $rows [$box yMin]] {
    lassign $other x0 x1 other_name
    if {$other_name eq $name} continue
    if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
      set blocked 1
      break
    }
  }
  if {$blocked} {
    $inst swapMaster [$db findMaster $start_master]
    incr reverted
  } else {
    incr kept
  }
}
puts "ECO: $kept start cells resized in place, $reverted sent back to their start size for want of room"

# new cells are legalized with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict exists $release [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
set moved 0
set kept_cells 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} continue
  if {![dict exists $before [$inst getName]] || ![dict exists $release [$inst getName]]} continue
  incr kept_cells
  lassign [$inst getLocation] x y
  lassign [dict get $before [$inst getName]] master x0 y0
  if {$x != $x0 || $y != $y0} {
    incr moved
  }
}
if {$moved > 0 || $kept_cells != $start_cells} {
  error "ECO repair moved $moved start cells and kept $kept_cells of $start_cells"
}

# Full detailed route on the updated guides
# The router of this OpenROAD routes every net that has a guide, over the
# wires already there, so keeping the untouched wires gave over 600,000
# violations on a test of the run r03 database. Every signal wire goes, and
# the guides of the incremental global route are kept.
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
set changed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} continue
  lassign [$inst getLocation] x y
  set now "[[$inst getMaster] getName] $x $y [$inst getOrient]"
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    incr changed
  }
}
puts "ECO: $changed cells new or changed"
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
report_design_area
write_db $results/$output.odb

extract ${output}_after
slack_summary "After ECO"
puts "After ECO: [electrical_violations ${output}_electrical_after] slew, load and fanout violations at either corner"
