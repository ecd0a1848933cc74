# Molonglo-FPC design against its constraints, macro rules and supply grid
source [file join [file dirname [info script]] load.tcl]

# The placed database unless CHECK_STAGE names another one in the results
set stage place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
read_db $results/$stage.odb

# A name in the SDC that matches nothing gives an STA "not found" warning,
# which make looks for in this log.
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# constraints
# check_setup also lists the reset inputs and the reset synchronizers' first
# stages, which only a set_max_delay bounds, and the scan inputs, which drive
# nothing until the chains are stitched. A listed endpoint passes with one
# bounded path. A listed input passes only when every endpoint in its fanout
# has a path from it that a path delay exception bounds, since one bound to one
# endpoint says nothing about the others. Unconnected inputs are skipped, and
# anything else fails.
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
set bounds [open $reports/input_bounds.rpt w]
foreach finding $findings {
  lassign $finding kind name
  if {[string match "input ports missing*" $kind]} {
    # An input wired straight to an output port drives that port, so it is checked too
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue

    set port [get_ports $name]
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if {[llength $endpoints] == 0} {
      lappend unbounded "$kind: $name reaches no timing endpoint"
      continue
    }
    set count 0
    foreach endpoint $endpoints {
      set endpoint_name [get_full_name $endpoint]
      set bound ""
      foreach path_end [find_timing_paths -from $port -to $endpoint -path_delay max] {
        if {[$path_end is_path_delay]} {
          set bound $path_end
        }
      }
      if {$bound eq ""} {
        puts $bounds "$name $endpoint_name unbounded"
        lappend unbounded "$kind: $name to $endpoint_name"
        continue
      }
      puts $bounds [format "%s %s required %s arrival %s slack %s" $name $endpoint_name \
        [sta::format_time [$bound data_required_time] 1] [sta::format_time [$bound data_arrival_time] 1] \
        [sta::format_time [$bound slack] 1]]
      incr count
    }
    puts "$name: $count of [llength $endpoints] fanout endpoints bounded"
    continue
  } elseif {[string match "unconstrained endpoints*" $kind]} {
    if {[llength [find_timing_paths -to [get_pins $name] -path_delay max]] > 0} continue
  }
  lappend unbounded "$kind: $name"
}
close $bounds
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
