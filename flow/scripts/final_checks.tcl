# Molonglo-FPC project targets on the final routed database and its extracted parasitics
set root [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [setting CHECK_ODB $root/build/flow/results/final.odb]
set spef_file [setting CHECK_SPEF $root/build/flow/results/final.spef]
set report_file [setting CHECK_REPORT ""]
set lane_count [setting CHECK_LANES ""]

# limits, in ps and percent
# The skew and the mean insertion delay at the stream ports are the design's
# clock structure targets. Loop slack and SLVT share are required of the block.
set loop_limit [setting CHECK_LOOP_LIMIT 0]
set slvt_limit [setting CHECK_SLVT_LIMIT 35]
set skew_limit [setting CHECK_SKEW_LIMIT 60]
set insertion_limit [setting CHECK_INSERTION_LIMIT 450]

# Slew, capacitance and fanout are judged against the Liberty files and the
# SDC, as the flow's repair sees them. A value given here is set on the whole
# design in ps, fF or loads, which can only tighten them because the smaller
# limit applies.
set max_slew [setting CHECK_MAX_SLEW ""]
set max_capacitance [setting CHECK_MAX_CAPACITANCE ""]
set max_fanout [setting CHECK_MAX_FANOUT ""]

# verdicts
# Every line of the report goes through say, so that the report file holds the
# figures without the warnings of the loading.
set report_channel ""
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set report_channel [open $report_file w]
}
set failures {}

proc say {text} {
  puts $text
  if {$::report_channel ne ""} {
    puts $::report_channel $text
  }
}

proc judge {name passed figure limit} {
  if {$passed} {
    say "PASS $name: $figure"
  } else {
    say "FAIL $name: $figure ($limit)"
    lappend ::failures $name
  }
}

proc relative {path} {
  if {$path eq ""} {
    return "(not set)"
  }
  # Not normalized, because that would follow build/ when it is a link to
  # a folder outside the project
  set parts [file split [file join [pwd] $path]]
  set base [file split $::root]
  set common 0
  while {$common < [llength $base] && [lindex $parts $common] eq [lindex $base $common]} {
    incr common
  }
  set parts [concat [lrepeat [expr {[llength $base] - $common}] ..] [lrange $parts $common end]]
  if {[llength $parts] == 0} {
    return .
  }
  return [file join {*}$parts]
}

proc fault {name reason} {
  say "FAIL $name: $reason"
  lappend ::failures $name
}

proc finish {} {
  if {[llength $::failures] == 0} {
    say "\nFINAL CHECKS PASS"
    set status 0
  } else {
    say "\nFINAL CHECKS FAIL ([llength $::failures] failed: [join $::failures {, }])"
    set status 1
  }
  if {$::report_channel ne ""} {
    close $::report_channel
  }
  exit $status
}

say "Molonglo-FPC final checks"
set electrical "from the Liberty files and the SDC"
if {"$max_slew$max_capacitance$max_fanout" ne ""} {
  set electrical "tightened to slew $max_slew ps, capacitance $max_capacitance fF, fanout $max_fanout"
}
say "Database    [relative $odb_file]"
say "Parasitics  [relative $spef_file]"
say "Lanes       $lane_count (CHECK_LANES)"
say "Limits      loop slack >= $loop_limit ps, SLVT <= $slvt_limit% of cells,\
  port skew <= $skew_limit ps, stream insertion <= $insertion_limit ps"
say "            slew, capacitance and fanout $electrical"

foreach limit {loop_limit slvt_limit skew_limit insertion_limit} {
  if {![string is double -strict [set $limit]]} {
    fault limits "$limit is '[set $limit]', not a number"
  }
}
foreach limit {max_slew max_capacitance max_fanout} {
  if {[set $limit] ne "" && !([string is double -strict [set $limit]] && [set $limit] > 0)} {
    fault limits "$limit is '[set $limit]', not a positive number"
  }
}
if {![string is integer -strict $lane_count] || $lane_count < 1} {
  fault lanes "CHECK_LANES is '$lane_count', not a lane count"
}
set input_files [list database $odb_file parasitics $spef_file \
  "flow variables" [setting ORFS_VARS ""] constraints [setting FLOW_SDC ""]]
foreach {name file} $input_files {
  if {![file isfile $file]} {
    fault inputs "$name file '[relative $file]' not found"
  }
}
if {[llength $failures] > 0} {
  finish
}

# database and parasitics
if {[catch {
  set step "the kit views"
  source [file join [file dirname [info script]] load.tcl]
  set step "the database"
  read_db $odb_file
  set step "the constraints"
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  if {$max_slew ne ""} {
    set_max_transition $max_slew [current_design]
  }
  if {$max_capacitance ne ""} {
    set_max_capacitance $max_capacitance [current_design]
  }
  if {$max_fanout ne ""} {
    set_max_fanout $max_fanout [current_design]
  }
  set step "the parasitics"
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
} message]} {
  set names {}
  foreach {name file} $input_files {
    if {$file ne ""} {
      lappend names [file normalize $file] [relative $file]
    }
  }
  fault inputs "reading $step failed: [string map $names $message] (details in the log)"
  finish
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# A SPEF of another run leaves nearly every net without parasitics and gives
# optimistic timing. The flow's own leaves about 1% (dummy clock loads, unused ports).
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  set nets [llength [$block getNets]]
  judge parasitics [expr {$unannotated <= 0.1 * $nets}] \
    "$unannotated of $nets nets without parasitics" "at most 10% allowed"
} else {
  fault parasitics "no annotation count in '[string trim $annotation]'"
}

# bit-plane loop
# A lane's loop registers are its remaining budget and its significance count,
# which the lane holds as a thermometer named significant. The loop path runs
# from these registers back into them. The worst path into them from anywhere
# else, such as the prepared plane registers or the freeze, is listed beside it.
proc route {path} {
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# Every register pair of the loop that the netlist connects must be timed in
# one period. A false path, a set_max_delay or a multicycle path would hide or
# relax part of the loop, so each of them fails the lane. The pairs come from
# the graph, which knows no exceptions, and each pair's worst path from the
# search. Path ends are read at once because the next search deletes them.
proc loop_timing {cells inputs} {
  set loop_inputs {}
  foreach pin $inputs {
    dict set loop_inputs [get_full_name $pin] 1
  }
  set worst_slack ""
  set worst_route ""
  set pairs 0
  set problems {}
  foreach cell $cells {
    set connected {}
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
      if {[dict exists $loop_inputs [get_full_name $pin]]} {
        dict set connected [get_full_name $pin] 1
      }
    }
    incr pairs [dict size $connected]
    set paths [find_timing_paths -from $cell -to $inputs -scenes slow -path_delay max \
      -group_path_count [llength $inputs] -endpoint_path_count 1]
    foreach path $paths {
      dict unset connected [get_full_name [get_property $path endpoint]]
      if {[$path is_path_delay]} {
        lappend problems "path delay exception on [route $path]"
      } elseif {[$path data_required_time] - [$path target_clk_delay] > 1.5 * [[$path target_clk] period]} {
        lappend problems "multicycle path on [route $path]"
      }
      if {$worst_slack eq "" || [get_property $path slack] < $worst_slack} {
        set worst_slack [get_property $path slack]
        set worst_route [route $path]
      }
    }
    foreach name [dict keys $connected] {
      lappend problems "no timed path on [get_full_name $cell] -> $name"
    }
  }
  if {$worst_slack eq ""} {
    error "no timed path from the loop registers back into them"
  }
  set problem ""
  if {[llength $problems] > 0} {
    set problem "[llength $problems] of $pairs register pairs untimed or relaxed, first [lindex $problems 0]"
  }
  return [list $worst_slack $worst_route $pairs $problem]
}

say "\nBit-plane loop at the slow corner, slack in ps"
say [format "%-24s %8s %8s  %s" Lane Loop Into "Loop path"]
set loop_results {}
set worst_lane ""
for {set index 0} {$index < $lane_count} {incr index} {
  set lane "g_lane\[$index\].u_coder_lane"
  if {[catch {
    set loop_cells {}
    set loop_inputs {}
    foreach register {significant budget} {
      set found 0
      foreach cell [get_cells -quiet "$lane.$register*"] {
        set suffix [string range [get_full_name $cell] [string length $lane.$register] end]
        if {![regexp {^\[\d+\]} $suffix]} continue
        set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
        if {$data eq ""} continue
        lappend loop_cells $cell
        lappend loop_inputs $data
        incr found
      }
      if {$found == 0} {
        error "no $register registers with a D pin found"
      }
    }

    lassign [loop_timing $loop_cells $loop_inputs] loop_slack loop_route pairs problem
    set into_slack 1e9
    set into_route none
    set into [find_timing_paths -to $loop_inputs -scenes slow -path_delay max -group_path_count 1]
    if {$into ne ""} {
      set into_slack [get_property $into slack]
      set into_route [route $into]
    }
    say [format "%-24s %8.1f %8.1f  %s" $lane $loop_slack $into_slack $loop_route]
    if {$into_slack < 1e9 && $into_slack != $loop_slack} {
      say [format "%-24s %8s %8s  into: %s" "" "" "" $into_route]
    }

    dict set loop_results $index [list $loop_slack [llength $loop_cells] $pairs $problem]
    if {$worst_lane eq "" || $loop_slack < [lindex [dict get $loop_results $worst_lane] 0]} {
      set worst_lane $index
      set worst_cells $loop_cells
      set worst_inputs $loop_inputs
    }
  } message]} {
    say [format "%-24s %8s %8s  %s" $lane - - $message]
    dict set loop_results $index [list "" 0 0 $message]
  }
}

if {$worst_lane ne ""} {
  say "\nWorst loop path, g_lane\[$worst_lane\].u_coder_lane"
  # The path goes through a file because a string redirect repeats the slack's last word
  set path_file $reports/final_checks_loop_path.rpt
  report_checks -from $worst_cells -to $worst_inputs -scenes slow -path_delay max \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $path_file
  set file [open $path_file]
  say [string trimright [read $file]]
  close $file
  file delete $path_file
  say ""
}

# lanes in the database
# Instance names in the database escape the brackets of the lane index.
set lanes_found {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
    dict set lanes_found $index 1
  }
}
set missing {}
for {set index 0} {$index < $lane_count} {incr index} {
  if {![dict exists $lanes_found $index]} {
    lappend missing $index
  }
}
set beyond {}
foreach index [lsort -integer [dict keys $lanes_found]] {
  if {$index >= $lane_count} {
    lappend beyond $index
  }
}
set lane_figure "[dict size $lanes_found] lanes in the database, $lane_count expected"
if {[llength $missing] > 0} {
  append lane_figure ", lane [join $missing {, }] missing"
}
if {[llength $beyond] > 0} {
  append lane_figure ", lane [join $beyond {, }] beyond the count"
}
judge lanes [expr {[llength $missing] == 0 && [llength $beyond] == 0}] $lane_figure \
  "lanes 0 to [expr {$lane_count - 1}] required"

dict for {index result} $loop_results {
  lassign $result slack registers pairs problem
  if {$slack eq ""} {
    fault loop_lane$index $problem
  } elseif {$problem ne ""} {
    fault loop_lane$index [format "%+.1f ps at slow, %s" $slack $problem]
  } else {
    judge loop_lane$index [expr {$slack >= $loop_limit}] \
      [format "%+.1f ps at slow, %d loop registers, %d register pairs timed" $slack $registers $pairs] \
      "at least $loop_limit ps required"
  }
}

# cell mix and area
# Fill, decap and tap cells are left out of every count below, and macros are
# counted only in the utilization. Tie cells count as standard cells. The
# utilization is only printed, because its target holds for the starting floorplan.
say "\nStandard cells, without fill (FILLER*, DECAP*) and taps (TAPCELL*)"
if {[catch {
  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set slvt_area 0.0
  set macros 0
  set macro_area 0.0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      incr left_out
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  say [format "%-24s %8s %12s" "" Cells "Area (um2)"]
  say [format "%-24s %8d %12.1f" "standard cells" $cells $cell_area]
  say [format "%-24s %8d %12.1f" "of which SLVT" $slvt_cells $slvt_area]
  say [format "%-24s %8d %12.1f" macros $macros $macro_area]
  say [format "%-24s %8s %12.1f" core "" $core_area]
  say [format "%-24s %8d" "fill and taps, left out" $left_out]
  if {$cells == 0 || $cell_area <= 0} {
    error "no standard cells in the database"
  }
  if {$core_area <= 0} {
    error "the database has no core area"
  }
} message]} {
  fault slvt_share $message
  fault utilization $message
} else {
  set share [expr {100.0 * $slvt_cells / $cells}]
  judge slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.2f%% of %d cells (%.2f%% of the cell area)" $share $cells [expr {100.0 * $slvt_area / $cell_area}]] \
    "at most $slvt_limit% allowed"
  say [format "NOTE utilization: %.2f%%, standard cells and macros over the core, %.1f + %.1f of %.1f um2" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
}

# port registers
# The registers are taken from the timing graph: those whose D pin is in the
# fanout of an interface's inputs, and those whose clock pin is in the fanin of
# its outputs. Clock gates and macros on these paths are listed and left out.
# The insertion delay is the propagated arrival of the rising clock edge at the
# register's clock pin, midway between early and late. That takes the on-chip
# variation derate back out and is the arrival the port budgets count from.
set interfaces {
  west clk {in_valid in_last in_data[*]} {}
  east clk {out_ready} {out_valid out_last out_data[*]}
  register clk_reg {reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
}
set stream_interfaces {west east}

proc clock_arrival {pin clock scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \^\S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]} continue
      if {$path_scene ne $scene || $path_clock ne $clock} continue
      set time [$path arrival]
      if {[dict exists $times $side]} {
        set time [tcl::mathfunc::$side $time [dict get $times $side]]
      }
      dict set times $side $time
    }
    $paths finish
  }
  if {[dict size $times] != 2} {
    error "no propagated $clock arrival at [get_full_name $pin] at the $scene corner"
  }
  set edge [[sta::find_clock $clock] time rise]
  return [sta::time_sta_ui [expr {([dict get $times min] + [dict get $times max]) / 2 - $edge}]]
}

set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst ref_name] in $macro_masters} continue
  dict set clock_pins [get_full_name $inst] $pin
}

foreach scene {slow fast} {
  sta::worst_slack_scene [sta::find_scene $scene] max
}

say "\nClock at the port registers, arrival in ps midway between early and late"
say [format "%-9s %-8s %9s  %-6s %7s %7s %7s %7s" Interface Clock Registers Corner Min Mean Max Skew]
set port_results {}
set port_faults {}
foreach {interface clock inputs outputs} $interfaces {
  if {[catch {
    set endpoints {}
    if {$inputs ne ""} {
      lappend endpoints {*}[get_fanout -from [get_ports $inputs] -endpoints_only -flat]
    }
    if {$outputs ne ""} {
      lappend endpoints {*}[get_fanin -to [get_ports $outputs] -startpoints_only -flat]
    }
    set registers {}
    set others {}
    foreach pin $endpoints {
      if {[get_property $pin is_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $clock_pins $name]} {
        dict set registers $name [dict get $clock_pins $name]
      } else {
        dict incr others [get_property [$pin instance] ref_name]
      }
    }
    if {[dict size $registers] == 0} {
      error "no registers found on the $interface port paths"
    }

    foreach scene {slow fast} {
      set arrivals {}
      dict for {name pin} $registers {
        lappend arrivals [clock_arrival $pin $clock $scene]
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      say [format "%-9s %-8s %9d  %-6s %7.1f %7.1f %7.1f %7.1f" \
        $interface $clock [dict size $registers] $scene $low $mean $high [expr {$high - $low}]]
      dict set port_results $interface $scene [list $low $mean $high [dict size $registers]]
    }
    dict for {cell count} $others {
      say [format "%-9s %-8s %9s  left out: %d %s" "" "" "" $count $cell]
    }
  } message]} {
    say [format "%-9s %-8s %9s  %s" $interface $clock - $message]
    dict set port_faults $interface $message
  }
}

foreach {interface clock inputs outputs} $interfaces {
  if {[dict exists $port_faults $interface]} {
    fault skew_$interface [dict get $port_faults $interface]
    if {$interface in $stream_interfaces} {
      fault insertion_$interface [dict get $port_faults $interface]
    }
    continue
  }
  foreach scene {slow fast} {
    lassign [dict get $port_results $interface $scene] low mean high registers
    judge skew_${interface}_$scene [expr {$high - $low <= $skew_limit}] \
      [format "%.1f ps over %d registers at %s" [expr {$high - $low}] $registers $scene] "at most $skew_limit ps allowed"
  }
  if {$interface in $stream_interfaces} {
    lassign [dict get $port_results $interface slow] low mean high registers
    judge insertion_$interface [expr {$mean <= $insertion_limit}] \
      [format "mean %.1f ps at slow" $mean] "at most $insertion_limit ps allowed"
  }
}

# slew, capacitance and fanout
# Each corner is reported from its own scene, and the report of both scenes
# together serves as a cross-check that the two found every violator. The
# sta::max_*_violation_count commands are not used, because the fanout one
# crashed on the run r11 database. The report goes through a file, like the
# loop path.
proc check_rows {type scene violators} {
  set file $::reports/final_checks_$type.rpt
  set options [list -max_$type -no_line_splits -digits 2]
  if {$violators} {
    lappend options -violators
  }
  if {$scene ne "both"} {
    lappend options -scenes $scene
  }
  report_check_types {*}$options > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $file
  set rows {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max \w+|Pin\s+Limit.*|-+)$} $line]} continue
    # The fanout report leaves the slack column empty
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:(-?[\d.]+)\s+)?\((MET|VIOLATED)\)$} $line -> pin limit value slack state]} {
      error "unparsed line '$line' in the $type report at $scene"
    }
    if {$slack eq ""} {
      set slack [format %.2f [expr {$limit - $value}]]
    }
    lappend rows [list $pin $limit $value $slack $state]
  }
  return $rows
}

# Without a fanout limit the tool reports no fanout, so the largest is taken
# from the netlist and printed beside the missing limit.
proc largest_fanout {block} {
  set largest 0
  set driver none
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set loads 0
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set source "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      } else {
        set source [$bterm getName]
      }
    }
    if {$loads > $largest} {
      set largest $loads
      set driver [string map {\\ {}} $source]
    }
  }
  return [list $largest $driver]
}

set electrical_units {slew ps capacitance fF fanout loads}
say "\nSlew, capacitance and fanout on the extracted parasitics, each corner alone"
say [format "%-12s %-6s %-5s %8s %8s %8s %9s  %s" Check Corner Unit Limit Worst Slack Violators Pin]
set electrical_results {}
set electrical_faults {}
foreach {type unit} $electrical_units {
  if {[catch {
    set violating {}
    foreach scene {slow fast} {
      set worst [lindex [check_rows $type $scene 0] 0]
      set violators [check_rows $type $scene 1]
      if {$worst eq ""} {
        if {$type ne "fanout" || [sta::max_fanout_check_limit] < 1e29} {
          error "no $type check reported at $scene"
        }
        lassign [largest_fanout $block] largest driver
        set worst [list $driver none $largest - MET]
      }
      lassign $worst pin limit value slack
      say [format "%-12s %-6s %-5s %8s %8s %8s %9d  %s" $type $scene $unit $limit $value $slack [llength $violators] $pin]
      foreach row [lrange $violators 1 9] {
        say [format "%-12s %-6s %-5s %8s %8s %8s %9s  %s" "" "" "" [lindex $row 1] [lindex $row 2] [lindex $row 3] "" [lindex $row 0]]
      }
      if {[llength $violators] > 10} {
        say [format "%-12s %-6s %-5s %8s %8s %8s %9s  and %d more" "" "" "" "" "" "" "" [expr {[llength $violators] - 10}]]
      }
      foreach row $violators {
        dict set violating [lindex $row 0] 1
      }
      dict set electrical_results $type $scene [list $pin $limit $value $slack [llength $violators]]
    }
    set expected [llength [check_rows $type both 1]]
    if {[dict size $violating] != $expected} {
      error "[dict size $violating] $type violators at the two corners, $expected over both together"
    }
  } message]} {
    say [format "%-12s %-6s %-5s %8s %8s %8s %9s  %s" $type - $unit - - - - $message]
    dict set electrical_faults $type $message
  }
}

foreach {type unit} $electrical_units {
  foreach scene {slow fast} {
    if {[dict exists $electrical_faults $type]} {
      fault ${type}_$scene [dict get $electrical_faults $type]
      continue
    }
    lassign [dict get $electrical_results $type $scene] pin limit value slack violators
    if {$limit eq "none"} {
      set figure "largest $value at $pin at $scene, no limit"
    } else {
      set figure "worst slack $slack $unit at $pin ($value against $limit) at $scene, $violators violators"
    }
    judge ${type}_$scene [expr {$violators == 0}] $figure "no violator allowed"
  }
}

finish
