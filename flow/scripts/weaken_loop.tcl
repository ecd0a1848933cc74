# Molonglo-FPC bad input for the final checks: a copy of the final database in
# which the bit-plane loop of every lane is too slow
source [file join [file dirname [info script]] load.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# weakest master of each function
# A master's function is its name without the drive, so INVx2_ASAP7_75t_SL
# falls to INVxp33_ASAP7_75t_L. LVT is the slowest threshold the flow reads.
set weakest {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![regexp {^([A-Z0-9]+?)x(p?\d+(?:p\d+)?)f?_ASAP7_75t_L$} [$master getName] -> function drive]} continue
    set drive [string map {p .} [regsub {^p} $drive 0p]]
    if {![dict exists $weakest $function] || $drive < [lindex [dict get $weakest $function] 0]} {
      dict set weakest $function [list $drive $master]
    }
  }
}

# loop logic of each lane
# The loop logic is what lies both in the fanout of the loop registers and in
# the fanin of their D pins. The registers themselves are kept. The weakest
# drive alone takes only about 200 ps of the loop's slack, so every swapped
# cell also gets the input of a large clock inverter (11.5 fF) on its output.
set load_master [[ord::get_db] findMaster CKINVDCx20_ASAP7_75t_L]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set swapped 0
set loads 0
set lane_count $::env(CHECK_LANES)
if {![string is integer -strict $lane_count] || $lane_count < 1} {
  error "CHECK_LANES is '$lane_count', not a lane count"
}
for {set index 0} {$index < $lane_count} {incr index} {
  set lane "g_lane\[$index\].u_coder_lane"
  set outputs {}
  set inputs {}
  foreach cell [get_cells "$lane.significant* $lane.budget*"] {
    if {![regexp {^\.(significant|budget)\[\d+\]} [string range [get_full_name $cell] [string length $lane] end]]} continue
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    lappend inputs {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
  if {[llength $inputs] == 0} {
    error "no loop registers found in $lane"
  }
  set fanout {}
  foreach cell [get_fanout -from $outputs -only_cells -flat] {
    dict set fanout [get_full_name $cell] 1
  }

  set lane_swapped 0
  foreach cell [get_fanin -to $inputs -only_cells -flat] {
    set name [get_full_name $cell]
    if {![dict exists $fanout $name] || [dict exists $registers $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^([A-Z0-9]+?)x} [[$inst getMaster] getName] -> function]} continue
    if {![dict exists $weakest $function]} continue
    set master [lindex [dict get $weakest $function] 1]
    if {$master eq [$inst getMaster] || ![$inst swapMaster $master]} continue
    incr lane_swapped
    incr swapped
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads
        set load [odb::dbInst_create $block $load_master weak_loop_load_$loads]
        [$load findITerm A] connect [$iterm getNet]
      }
    }
  }
  puts "$lane: $lane_swapped loop cells swapped to the weakest LVT master and loaded"
  if {$lane_swapped == 0} {
    error "no loop cell of $lane could be swapped"
  }
}

write_db $::env(WEAK_ODB)
puts "Wrote [file tail $::env(WEAK_ODB)] with $swapped loop cells weakened"
