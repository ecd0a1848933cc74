# Molonglo-FPC constraints and port slack of one mode and corner, from the flow's SDC or a view SDC
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

set corner $::env(CHECK_CORNER)
set read_as $::env(CHECK_READ)
set results $::env(FLOW_RESULTS)
set out_file $::env(CHECK_OUT)

switch $corner {
  SS { set libraries $::env(SLOW_LIB_FILES) }
  FF { set libraries $::env(FAST_LIB_FILES) }
  TT { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "check_view_sdc: unknown corner $corner" }
}
foreach file $libraries {
  read_liberty $file
}
read_db $results/final.odb

proc read_parasitics {} {
  set spef $::results/final.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics

# The flow's SDC is sourced after the helper with the tree built, as sign-off
# reads it. A view SDC is read as a chip reads it, with nothing around it.
switch $read_as {
  flow {
    source $::env(CHECK_HELPER)
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(CHECK_SDC)]
  }
  view {
    read_sdc $::env(CHECK_SDC)
  }
  default { error "check_view_sdc: CHECK_READ is $read_as, flow or view expected" }
}

set lines [list "session $::env(CHECK_MODE) $corner $read_as"]
foreach clock [all_clocks] {
  lappend lines "propagated [get_full_name $clock] [get_property $clock is_propagated]"
}
if {$read_as eq "flow"} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lappend lines "picked [join [split $key ,] { }]"
  }
}

# Sign-off's own settings after the SDC, the same for both reads
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

write_sdc -no_timestamp -digits 4 $out_file.sdc

# port slack
# Unconstrained ports read INF on both sides, which the comparison takes as a value
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  foreach side {max min} {
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      if {[string is double -strict $slack]} {
        set slack [format %.4f $slack]
      }
      lappend lines "slack $name $side $edge $slack"
    }
  }
}
lappend lines end

set channel [open $out_file.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $out_file.new $out_file
