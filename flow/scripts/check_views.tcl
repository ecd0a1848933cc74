# Molonglo-FPC figures of the final database that the hand-off views are held against
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

set step $::env(CHECK_STEP)
set results $::env(FLOW_RESULTS)
set out_file $::env(CHECK_OUT)
set out [open $out_file.new w]

proc say {args} {
  puts $::out [join $args " "]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# layout
if {$step eq "layout"} {
  read_db $results/final.odb
  set block [ord::get_db_block]
  say dbu [$block getDbUnitsPerMicron]
  say die {*}[corners [$block getDieArea]]
  say core {*}[corners [$block getCoreArea]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      say macro [$inst getName] [[$inst getMaster] getName] {*}[corners [$inst getBBox]]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        say pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
          [[$box getTechLayer] getName] {*}[corners $box]
      }
    }
  }
  say end
  close $out
  file rename -force $out_file.new $out_file
  exit
}

# flat timing of one corner
switch $step {
  SS { set libraries $::env(SLOW_LIB_FILES) }
  TT { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  FF { set libraries $::env(FAST_LIB_FILES) }
  default { error "check_views: unknown step $step" }
}
foreach file $libraries {
  read_liberty $file
}
read_db $results/final.odb
set ::clock_tree_built 1

# The model's arcs start from ideal inputs and end at bare outputs, so a
# run-time copy of the SDC goes without the driving cell and the port delays.
set channel [open $::env(FLOW_SDC)]
set constraints [read $channel]
close $channel
foreach command {set_driving_cell set_input_delay set_output_delay} {
  if {[regsub -all -line "^$command .*\$" $constraints "" constraints] == 0} {
    error "check_views: no $command in $::env(FLOW_SDC)"
  }
  if {[string first $command $constraints] >= 0} {
    error "check_views: $command left in the copy of $::env(FLOW_SDC)"
  }
}
set sdc_copy [file rootname $out_file].sdc
set channel [open $sdc_copy w]
puts -nonewline $channel $constraints
close $channel
read_sdc $sdc_copy
read_spef $results/final.spef

# The model leaves out the clock uncertainty, which the chip sets for itself
set_clock_uncertainty 0 [all_clocks]

say corner $step
set port_clocks [dict create \
  clk {inputs {in_valid in_last in_data[*] out_ready} outputs {in_ready out_valid out_last out_data[*]}} \
  clk_reg {inputs {reg_req reg_write reg_addr[*] reg_wdata[*]} outputs {reg_ack reg_rdata[*]}}]
set period [dict create]
dict for {clock groups} $port_clocks {
  dict set period $clock [get_property [get_clocks $clock] period]
}

# loads that the model's tables are read at
dict for {clock groups} $port_clocks {
  foreach port [get_ports [dict get $groups outputs]] {
    say load [get_full_name $port] [sta::format_capacitance [sta::port_ext_pin_cap $port max] 4]
  }
}

# Pin slack reads 0 where no path passes, so each port is first asked for a
# path, in the first pass only
set untimed [dict create]

proc timed {direction port clock} {
  global untimed label
  set name [get_full_name $port]
  if {$label eq "derated" && [llength [find_timing_paths -$direction $port -path_delay min_max]] == 0} {
    dict set untimed $name $clock
  }
  return [expr {![dict exists $untimed $name]}]
}

proc measure {} {
  global port_clocks period figures label

  # setup and hold at the inputs, from an input delay of 0
  dict for {clock groups} $port_clocks {
    set_input_delay 0 -clock $clock [get_ports [dict get $groups inputs]]
  }
  dict for {clock groups} $port_clocks {
    foreach port [get_ports [dict get $groups inputs]] {
      if {![timed from $port $clock]} continue
      foreach edge {rise fall} {
        set setup [expr {[dict get $period $clock] - [get_property $port slack_max_$edge]}]
        set hold [expr {-[get_property $port slack_min_$edge]}]
        dict set figures [list setup [get_full_name $port] $clock $edge] $label $setup
        dict set figures [list hold [get_full_name $port] $clock $edge] $label $hold
      }
    }
  }
  dict for {clock groups} $port_clocks {
    unset_input_delay -clock $clock [get_ports [dict get $groups inputs]]
  }

  # clock to output, into an output delay of 0 and the SDC's load
  dict for {clock groups} $port_clocks {
    set_output_delay 0 -clock $clock [get_ports [dict get $groups outputs]]
  }
  dict for {clock groups} $port_clocks {
    foreach port [get_ports [dict get $groups outputs]] {
      if {![timed to $port $clock]} continue
      foreach edge {rise fall} {
        set delay [expr {[dict get $period $clock] - [get_property $port slack_max_$edge]}]
        dict set figures [list clock_to_output [get_full_name $port] $clock $edge] $label $delay
      }
    }
  }

  # in_last to in_ready, the combinational arc
  set_input_delay 0 -clock clk [get_ports in_last]
  foreach edge {rise fall} {
    set paths [find_timing_paths -from [get_ports in_last] -${edge}_to [get_ports in_ready] -path_delay max]
    if {[llength $paths] != 1} {
      error "check_views: [llength $paths] paths from in_last to a $edge at in_ready"
    }
    set delay [expr {[dict get $period clk] - [get_property [lindex $paths 0] slack]}]
    dict set figures [list combinational in_ready in_last $edge] $label $delay
  }
  unset_input_delay -clock clk [get_ports in_last]
  dict for {clock groups} $port_clocks {
    unset_output_delay -clock $clock [get_ports [dict get $groups outputs]]
  }
}

# Flat timing with the SDC's derates, then without them as the model is built
set figures [dict create]
set label derated
measure
unset_timing_derate
set label nominal
measure

dict for {name clock} $untimed {
  say untimed $name $clock
}
dict for {key values} $figures {
  if {[dict keys $values] ne {derated nominal}} {
    error "check_views: $key measured as $values"
  }
  say arc {*}$key [format %.4f [dict get $values derated]] [format %.4f [dict get $values nominal]]
}
say end
close $out
file rename -force $out_file.new $out_file
