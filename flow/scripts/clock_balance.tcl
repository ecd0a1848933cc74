# Clock arrival of gated and free registers of clk, and what it does to the worst paths
source [file join [file dirname [info script]] load.tcl]
read_db $::env(BALANCE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Before routing the wires are estimated, with the tree's own wire figures
if {$::env(BALANCE_SPEF) eq ""} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(BALANCE_SPEF)
  read_spef -corner fast $::env(BALANCE_SPEF)
}
set block [ord::get_db_block]
set path_count 200

# gated or free
# A register is gated when an ICG lies on its clock path up to the port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set kind free
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list $kind [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {undriven none}
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set kind gated
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return {undriven none}
}

# Names are kept as the timer prints them, without the database's escapes
set class_of {}
set clock_pin_of {}
set arrivals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        dict set class_of $name sram
        dict set clock_pin_of $name [[$iterm getMTerm] getName]
      }
    }
    continue
  }
  if {![string match *DFF* $master] && ![string match SDF* $master]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} continue
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq ""} continue
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]

  lassign [clock_source $clock_pin] class port
  if {$port ne "clk"} continue
  dict set class_of $name $class
  dict set clock_pin_of $name CLK
  dict lappend arrivals $class [list $slow $fast]
}

# arrival by class
puts "Clock arrival at the register CLK pins of clk, ps (SS late, FF early)"
puts [format "%-10s %7s %9s %9s %9s %9s %9s %9s" Class Flops "SS min" "SS mean" "SS max" "FF min" "FF mean" "FF max"]
foreach class [lsort [dict keys $arrivals]] {
  set rows [dict get $arrivals $class]
  set line [format "%-10s %7d" $class [llength $rows]]
  foreach column {0 1} {
    set values [lsort -real [lmap row $rows {lindex $row $column}]]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    append line [format " %9.1f %9.1f %9.1f" [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
  }
  puts $line
}

# the worst paths
# Skew is the capture register's clock arrival less the launch register's,
# so a positive skew helps setup and costs hold.
# The paths are read out first, because a pin query can free them.
proc path_rows {delay scene} {
  global class_of clock_pin_of path_count
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set property [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  set rows {}
  foreach end $ends {
    lassign $end slack start finish
    set launch [file dirname $start]
    set capture [file dirname $finish]
    if {![dict exists $class_of $launch] || ![dict exists $class_of $capture]} {
      lappend rows [list $slack port - - $start $finish]
      continue
    }
    set launch_arrival [get_property [get_pins "$launch/[dict get $clock_pin_of $launch]"] $property]
    set capture_arrival [get_property [get_pins "$capture/[dict get $clock_pin_of $capture]"] $property]
    lappend rows [list $slack "[dict get $class_of $launch]-[dict get $class_of $capture]" \
      [expr {$capture_arrival - $launch_arrival}] - $start $finish]
  }
  return $rows
}

foreach {delay scene title} {max slow "setup at SS" min fast "hold at FF"} {
  set rows [path_rows $delay $scene]
  puts "\nWorst $path_count endpoints, $title: launch-capture class, count, worst slack, skew range (ps)"
  set groups {}
  foreach row $rows {
    dict lappend groups [lindex $row 1] $row
  }
  foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set slacks [lsort -real [lmap row $members {lindex $row 0}]]
    set skews [lsort -real [lmap row $members {expr {[lindex $row 2] eq "-" ? 0 : [lindex $row 2]}}]]
    puts [format "  %-14s %4d  worst %8.2f  skew %8.1f to %8.1f" $group [llength $members] \
      [lindex $slacks 0] [lindex $skews 0] [lindex $skews end]]
  }
  puts "  first ten:"
  foreach row [lrange $rows 0 9] {
    lassign $row slack group skew - start end
    puts [format "  %8.2f  %-12s skew %7s  %s -> %s" $slack $group \
      [expr {$skew eq "-" ? "-" : [format %.1f $skew]}] $start $end]
  }
}
