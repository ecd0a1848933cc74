# Molonglo-FPC ECO: room for new cells in the filled rows

# Fill in one row that abuts forms a gap. Each new cell takes room in the
# nearest gap that still has enough, only those gaps lose their fill, and the
# new cells are legalized with every other cell locked. What is left of the
# gaps is filled again under the given prefix.
proc place_new_cells {cells prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set fill_masters $::env(FILL_CELLS)
  set bin [expr {10 * $units}]

  set fill_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set gaps {}
  dict for {y fills} $fill_by_row {
    set gap {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill x0 x1 inst
      if {[llength $gap] > 0 && [lindex $gap 2] == $x0} {
        lset gap 2 $x1
        lset gap 3 [concat [lindex $gap 3] [list $inst]]
      } else {
        if {[llength $gap] > 0} {
          lappend gaps $gap
        }
        set gap [list $y $x0 $x1 [list $inst]]
      }
    }
    lappend gaps $gap
  }
  set room [dict create]
  set bins [dict create]
  set index 0
  foreach gap $gaps {
    lassign $gap y x0 x1
    dict set room $index [expr {$x1 - $x0}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      dict lappend bins "$bx,[expr {$y / $bin}]" $index
    }
    incr index
  }

  set used [dict create]
  set new [dict create]
  set start [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
    lassign [$inst getLocation] x y
    dict set start [$inst getName] [list $x $y]
    set width [[$inst getMaster] getWidth]
    set cx [expr {$x + $width / 2}]
    set cy [expr {$y + $row_height / 2}]
    set bx [expr {$cx / $bin}]
    set by [expr {$cy / $bin}]
    set best ""
    set best_distance 0
    for {set ring 0} {$ring < 200} {incr ring} {
      if {$best ne "" && ($ring - 1) * $bin > $best_distance} break
      for {set i -$ring} {$i <= $ring} {incr i} {
        for {set j -$ring} {$j <= $ring} {incr j} {
          set key "[expr {$bx + $i}],[expr {$by + $j}]"
          if {max(abs($i), abs($j)) != $ring || ![dict exists $bins $key]} continue
          foreach candidate [dict get $bins $key] {
            if {[dict get $room $candidate] < $width} continue
            lassign [lindex $gaps $candidate] gy x0 x1
            set distance [expr {abs(max($x0, min($cx, $x1)) - $cx) + abs($gy + $row_height / 2 - $cy)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $candidate
              set best_distance $distance
            }
          }
        }
      }
    }
    if {$best eq ""} {
      error "no room for [$inst getName]"
    }
    dict set room $best [expr {[dict get $room $best] - $width}]
    dict set used $best 1
  }
  set removed 0
  foreach gap [dict keys $used] {
    foreach inst [lindex $gaps $gap 3] {
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set largest 0
  foreach inst $cells {
    lassign [dict get $start [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    set largest [expr {max($largest, abs($nx - $x) + abs($ny - $y))}]
  }
  set before [llength [$block getInsts]]
  filler_placement -prefix $prefix $fill_masters
  set added [expr {[llength [$block getInsts]] - $before}]
  check_placement -verbose
  puts [format "Placement: %d new cells, %d fill cells removed in %d gaps, %d added, largest move %.2f um" \
    [llength $cells] $removed [dict size $used] $added [expr {double($largest) / $units}]]
}
