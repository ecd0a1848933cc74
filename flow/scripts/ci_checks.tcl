# Molonglo-FPC placed design against its constraints, macro rules and supply grid
source [file join [file dirname [info script]] load.tcl]
read_db $results/place.odb

# A name in the SDC that matches nothing gives an STA "not found" warning,
# which make looks for in this log.
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# constraints
# check_setup also lists the reset inputs and the reset synchronizers' first
# stages, which only a set_max_delay bounds, and the scan inputs, which drive
# nothing until the chains are stitched. Each of those must really be bounded
# or unconnected; anything else fails.
check_setup -verbose > $reports/check_setup.rpt
set findings {}
set kind ""
set file [open $reports/check_setup.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend findings [list $kind $name]
  } elseif {[string trim $line] ne ""} {
    lappend findings [list other $line]
  }
}
close $file

set unbounded {}
foreach finding $findings {
  lassign $finding kind name
  if {[string match "input ports missing*" $kind]} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]] > 0} continue
  } elseif {[string match "unconstrained endpoints*" $kind]} {
    if {[llength [find_timing_paths -to [get_pins $name] -path_delay max]] > 0} continue
  }
  lappend unbounded "$kind: $name"
}
foreach line $unbounded {
  puts "Unconstrained: $line"
}
report_checks -unconstrained -path_delay max -group_path_count 5 -format end > $reports/unconstrained.rpt

# macros
# Each stays where the floorplan put it, inside the core and clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$macro getName] is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$macro getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set rect [$other getBBox]
    if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
foreach line $illegal {
  puts "Illegal macro: $line"
}
check_placement -verbose

# supply, every pin of every instance on the grid
check_power_grid -net VDD
check_power_grid -net VSS

if {[llength $unbounded] > 0 || [llength $illegal] > 0} {
  error "[llength $unbounded] unconstrained items, [llength $illegal] macro faults"
}
puts "CI checks passed: constraints, macros, placement and supply grid"
