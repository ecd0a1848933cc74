# Molonglo-FPC endpoint profile of one stage at the slow corner: setup
# endpoints below a slack bound by unit and pipeline stage, with the worst
# startpoint of each, then the worst path of each path group
source [file join [file dirname [info script]] load.tcl]
set stage $::env(FLOW_STAGE)
read_db $results/$stage.odb
if {$stage ni {floorplan pdn scan place stitch}} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
if {[info exists ::env(PROFILE_SPEF)] && $::env(PROFILE_SPEF) ne ""} {
  read_spef -corner slow $::env(PROFILE_SPEF)
  read_spef -corner fast $::env(PROFILE_SPEF)
  set parasitics "extracted ([file tail $::env(PROFILE_SPEF)])"
} elseif {$stage in {route eco final}} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimates"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
# the bound, in ps: endpoints below it are counted
set bound [expr {[info exists ::env(PROFILE_BOUND)] ? $::env(PROFILE_BOUND) : 0.0}]

# Unit and pipeline stage of a register or port: the lanes are one unit, the
# transform's stages are told apart by their index, and every other register
# by its name without bit index
proc unit_stage {name} {
  regsub {/[A-Za-z0-9_]+$} $name {} name
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  if {[regexp {^g_lane\[[0-9]+\]\.u_coder_lane\.(.*)$} $name -> rest]} {
    set unit "coder lanes"
  } elseif {[regexp {^(u_[A-Za-z0-9_]+)\.(.*)$} $name -> unit rest]} {
  } else {
    return [list ports [regsub {\[[0-9]+\]$} $name {[*]}]]
  }
  if {[regexp {^(g_stage\[[0-9]+\])\.} $rest -> stage_name]} {
    return [list $unit $stage_name]
  }
  regsub -all {\[[0-9]+\]} $rest {[*]} rest
  return [list $unit $rest]
}

set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $bound]
set counts [dict create]
set worst [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set end [unit_stage [get_full_name [get_property $path endpoint]]]
  set start [unit_stage [get_full_name [get_property $path startpoint]]]
  dict incr counts $end
  if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
    dict set worst $end [list $slack $start]
  }
}
set total_negative [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
puts "Endpoint profile, $stage, slow corner, $parasitics"
puts [format "Endpoints below %+.1f ps: %d; WNS %.1f ps, TNS %.1f ps" $bound [llength $paths] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] $total_negative]
puts [format "%-18s %-34s %6s %9s  %s" Unit Stage Ends Worst "Worst from"]
set rows {}
foreach key [dict keys $counts] {
  lappend rows [list {*}$key [dict get $counts $key] {*}[dict get $worst $key]]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row unit stage_name count slack start
  puts [format "%-18s %-34s %6d %9.1f  %s" $unit $stage_name $count $slack [join $start { }]]
}
puts "End of endpoint profile"

puts "\nWorst path of each group, slow corner"
report_checks -scenes slow -path_delay max -group_path_count 1 -format full -fields {fanout capacitance} -digits 1
