# Molonglo-FPC floorplan targets, held against a database or DEF and the flow's settings
source $::env(ORFS_VARS)
set design $::env(CHECK_DESIGN)

if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {passed name detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline, twice as wide as tall
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 2.0) <= 0.05}] outline [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $ratio]

# starting utilization, standard cells and macros without taps, before placement
set area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock] && [$inst isPlaced]} {
    incr placed_cells
  }
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
if {$placed_cells == 0} {
  result [expr {abs($utilization - 54.0) <= 0.5}] utilization [format "%.2f%% at floorplan (54%% wanted)" $utilization]
} else {
  puts [format "NOTE utilization: %.2f%% with %d placed cells, judged on the floorplan database" $utilization $placed_cells]
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
proc by_name {insts} {
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $insts]
}
set staging [by_name [expr {[dict exists $macros fakeram_256x128] ? [dict get $macros fakeram_256x128] : {}}]]
set banks [by_name [expr {[dict exists $macros fakeregfile_128x64] ? [dict get $macros fakeregfile_128x64] : {}}]]
result [expr {[llength $staging] == 2 && [llength $banks] == 4}] macro_count "[llength $staging] staging SRAMs, [llength $banks] FIFO banks"

# Orientation and the core edges that each macro must touch
set wanted [list \
  [lindex $staging 0] MY {west south} \
  [lindex $staging 1] R0 {south} \
  [lindex $banks 0] MY {north} \
  [lindex $banks 1] R0 {north east} \
  [lindex $banks 2] MY {south} \
  [lindex $banks 3] R0 {south east}]
foreach {inst orient edges} $wanted {
  if {$inst eq ""} continue
  set box [$inst getBBox]
  set touching {}
  if {[$box xMin] == [$core xMin]} { lappend touching west }
  if {[$box xMax] == [$core xMax]} { lappend touching east }
  if {[$box yMin] == [$core yMin]} { lappend touching south }
  if {[$box yMax] == [$core yMax]} { lappend touching north }
  set edges_met 1
  foreach edge $edges {
    if {$edge ni $touching} {
      set edges_met 0
    }
  }
  result [expr {[$inst getOrient] eq $orient && $edges_met}] macro \
    "[$inst getName] [$inst getOrient] on edges {$touching} ($orient on {$edges} wanted)"
}

# The staging SRAMs face each other across the stager channel
if {[llength $staging] == 2} {
  set channel [um [expr {[[[lindex $staging 1] getBBox] xMin] - [[[lindex $staging 0] getBBox] xMax]}]]
  result [expr {$channel >= 10.0 && $channel <= 14.0}] staging_channel [format "%.3f um (about 12 wanted)" $channel]
}

# keep-outs, no row and no cell within 1.08 um of a macro
set keep_out [expr {round(1.08 * $dbu) - 1}]
set intruders {}
foreach macro [concat $staging $banks] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keep_out}]
  set y0 [expr {[$box yMin] - $keep_out}]
  set x1 [expr {[$box xMax] + $keep_out}]
  set y1 [expr {[$box yMax] + $keep_out}]
  foreach row [$block getRows] {
    set rect [$row getBBox]
    if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
      lappend intruders [$row getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set rect [$inst getBBox]
    if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
}
result [expr {[llength $intruders] == 0}] keep_out "[llength $intruders] rows or cells inside the keep-outs [lrange $intruders 0 4]"

# pins
# in_* on the west edge, out_* on the east, everything else on the north with
# clk at its centre. West and east pins are on M4, or on M6 where they would
# cross a macro. North pins are on M5.
proc crosses_macro {side y} {
  global staging banks core
  foreach macro [concat $staging $banks] {
    set box [$macro getBBox]
    set near [expr {$side eq "west" ? [$box xMin] < [$core xCenter] : [$box xMin] > [$core xCenter]}]
    if {$near && $y >= [um [$box yMin]] - 1.0 && $y <= [um [$box yMax]] + 1.0} {
      return 1
    }
  }
  return 0
}

set misplaced {}
set layer_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string match in_* $name]} {
        set side west
        set on_side [expr {[$box xMin] == [$die xMin]}]
      } elseif {[string match out_* $name]} {
        set side east
        set on_side [expr {[$box xMax] == [$die xMax]}]
      } else {
        set side north
        set on_side [expr {[$box yMax] == [$die yMax]}]
      }
      if {!$on_side} {
        lappend misplaced "$name ($side wanted)"
      }
      if {$side eq "north"} {
        set layer_wanted M5
      } elseif {[crosses_macro $side [um [expr {([$box yMin] + [$box yMax]) / 2}]]]} {
        set layer_wanted M6
      } else {
        set layer_wanted M4
      }
      if {$layer ne $layer_wanted} {
        lappend layer_faults "$name on $layer ($layer_wanted wanted)"
      }
      if {$name eq "clk"} {
        set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - [$die xCenter]}]]
        result [expr {abs($offset) <= 1.0}] clock_pin [format "clk %.3f um from the centre of the north edge" $offset]
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
result [expr {[llength $layer_faults] == 0}] pin_layers "[llength $layer_faults] pins on the wrong layer [lrange $layer_faults 0 4]"

# routing layers, M1 to M7 for signals and M9 for the supply pins
result [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] signal_layers "the flow routes signals up to $::env(MAX_ROUTING_LAYER) (M7 wanted)"
set supply_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend supply_faults "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_pins [llength [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
result [expr {$supply_pins == 2 && [llength $supply_faults] == 0}] supply_pins "$supply_pins supply pins, [llength $supply_faults] off M9 [lrange $supply_faults 0 3]"

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
