# Molonglo-FPC timing of one stage: the bit-plane loop of every lane, then the worst paths
source [file join [file dirname [info script]] load.tcl]
set stage $::env(FLOW_STAGE)
read_db $results/$stage.odb
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

proc in_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# corners
foreach scene {slow fast} {
  set setup [in_ps [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set setup_total [in_ps [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
  set hold [in_ps [sta::worst_slack_scene [sta::find_scene $scene] min]]
  set hold_total [in_ps [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]
  puts "Corner $scene: setup WNS $setup ps, TNS $setup_total ps; hold WNS $hold ps, TNS $hold_total ps"
}

# bit-plane loop
# A lane's loop registers are its remaining budget and its significance count,
# which the lane holds as a thermometer named significant. The loop path runs
# from these registers back into them. The worst path into them from anywhere
# else, such as the prepared plane registers or the freeze, is listed beside it.
set loop_registers {budget significant}
set loop_cells {}
set loop_inputs {}
foreach register $loop_registers {
  foreach cell [get_cells *u_coder_lane.$register*] {
    regexp {^(.*u_coder_lane)\.} [get_full_name $cell] -> lane
    dict lappend loop_cells $lane $cell
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        dict lappend loop_inputs $lane $pin
      }
    }
  }
}
if {[dict size $loop_cells] == 0} {
  error "no lane loop registers found"
}

proc worst_path {args} {
  set path [find_timing_paths {*}$args -scenes slow -path_delay max -group_path_count 1]
  if {$path eq ""} {
    return [list 1e9 "none"]
  }
  set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  return [list [get_property $path slack] $route]
}

puts "\nBit-plane loop at the slow corner, slack in ps"
puts [format "%-24s %8s %8s  %s" Lane Loop Into "Loop path"]
set worst_slack 1e9
foreach lane [lsort -dictionary [dict keys $loop_cells]] {
  lassign [worst_path -from [dict get $loop_cells $lane] -to [dict get $loop_inputs $lane]] loop_slack loop_route
  lassign [worst_path -to [dict get $loop_inputs $lane]] into_slack into_route
  puts [format "%-24s %8.1f %8.1f  %s" $lane $loop_slack $into_slack $loop_route]
  if {$into_slack < 1e9 && $into_slack != $loop_slack} {
    puts [format "%-24s %8s %8s  into: %s" "" "" "" $into_route]
  }
  if {$loop_slack < $worst_slack} {
    set worst_slack $loop_slack
    set worst_lane $lane
  }
}

puts "\nWorst loop path, $worst_lane"
report_checks -from [dict get $loop_cells $worst_lane] -to [dict get $loop_inputs $worst_lane] \
  -scenes slow -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1

# worst paths overall
puts "\nSetup at the slow corner"
report_checks -scenes slow -path_delay max -group_path_count 10 -format end -digits 1
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1

puts "\nHold at the fast corner"
report_checks -scenes fast -path_delay min -group_path_count 10 -format end -digits 1
report_checks -scenes fast -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 1

report_check_types -max_slew -max_capacitance -max_fanout -violators
