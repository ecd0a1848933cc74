# Cell counts of one database by class, for the run records
set odb_file $::env(COUNT_ODB)
read_db $odb_file
set block [ord::get_db_block]

# classes
# Clock-tree and hold buffers are told apart by the names that the tree
# builder and the hold repair give them, because they are plain buffers too.
proc cell_class {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  switch -glob -- $master {
    TAPCELL* { return tap }
    FILLER* - DECAP* { return fill }
    TIEHI* - TIELO* { return tie }
    ICG* { return clock_gate }
    DFF* - SDF* - DLL* - DHL* { return flop }
  }
  if {[string match INV* $master]} {
    return [expr {[string match clk* $name] ? "clock_inverter" : "inverter"}]
  }
  if {[string match BUF* $master] || [string match HB* $master]} {
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match delaybuf* $name]} {
      return clock_buffer
    }
    if {[string match hold* $name]} { return hold_buffer }
    return buffer
  }
  return logic
}

set dbu [$block getDbUnitsPerMicron]
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  set master [$inst getMaster]
  dict incr counts $class
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
}

# report
puts [format "%-16s %8s %12s" Class Cells "Area (um2)"]
set total 0
set total_area 0.0
foreach class {flop clock_gate logic inverter buffer clock_buffer clock_inverter hold_buffer tie tap fill macro} {
  if {![dict exists $counts $class]} continue
  set count [dict get $counts $class]
  set area [dict get $areas $class]
  puts [format "%-16s %8d %12.1f" $class $count $area]
  if {$class ni {tap fill macro}} {
    incr total $count
    set total_area [expr {$total_area + $area}]
  }
}
puts [format "%-16s %8d %12.1f" "standard cells" $total $total_area]
