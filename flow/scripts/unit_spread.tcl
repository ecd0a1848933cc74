# Where the placer put each unit's registers: the x range of the middle 80%
read_db $::env(SPREAD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set positions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(g_lane\[\d+\]|u_\w+)\.} $name -> unit]} continue
  lassign [$inst getLocation] x y
  dict lappend positions $unit [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

puts [format "%-20s %6s %8s %8s %8s %8s" Unit Flops "x 10%" "x 90%" "y 10%" "y 90%"]
foreach unit [lsort [dict keys $positions]] {
  set points [dict get $positions $unit]
  set count [llength $points]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set low [expr {int($count * 0.1)}]
  set high [expr {min($count - 1, int($count * 0.9))}]
  puts [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f" $unit $count [lindex $xs $low] [lindex $xs $high] \
    [lindex $ys $low] [lindex $ys $high]]
}
