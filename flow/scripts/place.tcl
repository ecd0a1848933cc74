# Molonglo-FPC placement with timing repair at the slow and fast corners
source [file join [file dirname [info script]] load.tcl]
read_db $results/scan.odb
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# scan_en is held by case analysis in the SDC, which would keep buffer_ports
# and repair_design off its net. It is freed here so that the port gets its
# buffer and the 10,000 SE pins get a tree.
unset_case_analysis [get_ports scan_en]

# Synthesis buffers go, and repair_design buffers again from placed wires.
# Those at the ports stay, because they keep constant outputs such as
# scan_out apart, one buffer each.
set synthesis_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set at_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      set at_port 1
    }
  }
  if {!$at_port} {
    lappend synthesis_buffers [$inst getName]
  }
}
# remove_buffers strips every buffer when its list is empty, so it is guarded
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density [grade_setting place_density 0.60]

# Each tie cell drives the loads inside one 10 um square of the placement,
# so that neither a single tie net nor a tie cell per pin is left. The
# original tie keeps the first square.
proc split_tie {inst bin} {
  set block [ord::get_db_block]
  set size [expr {round($bin * [$block getDbUnitsPerMicron])}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set groups {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr {$x / $size}] [expr {$y / $size}]" $iterm
  }
  set index 0
  foreach key [dict keys $groups] {
    set loads [dict get $groups $key]
    if {$index == 0} {
      set tie $inst
    } else {
      # A net and a cell of one name would clash in the written netlist
      set name "tie_split_[incr ::tie_split_count]"
      set tie [odb::dbInst_create $block [$inst getMaster] $name]
      set tie_net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    $tie setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $tie setPlacementStatus PLACED
    incr index
  }
  return $index
}

set tie_insts {}
set ::tie_split_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend tie_insts $inst
  }
}
foreach inst $tie_insts {
  set name [$inst getName]
  puts "Tie $name: [split_tie $inst 10.0] tie cells"
}
global_connect
estimate_parasitics -placement

# electrical repair, then setup at both corners
# Hold is left for after the clock tree, where the real skew is known. Slew and
# load are repaired with a 10% margin at every stage, because sign-off's
# extraction read one 91-load net at 0.3201 ns against the 0.32 ns limit at FF
# where the flow's own saw it inside (run r09).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin [grade_setting place_setup_margin 0] \
  {*}[grade_setting place_setup_args {}]
grade_step place_repair

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns -max
write_db $results/place.odb
