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

# The models leave out the clock uncertainty, which the chip sets for itself
set_clock_uncertainty 0 [all_clocks]

say corner $step
set port_clocks [dict create \
  clk {
    inputs {in_valid in_last in_data[*] out_ready rst_n scan_en
      scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    outputs {in_ready out_valid out_last out_data[*]
      scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}} \
  clk_reg {
    inputs {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n scan_in[8]}
    outputs {reg_ack reg_rdata[*] scan_out[8]}}]
set period [dict create]
set clock_of [dict create]
set inputs {}
set outputs {}
dict for {clock groups} $port_clocks {
  dict set period $clock [get_property [get_clocks $clock] period]
  foreach port [get_ports [dict get $groups inputs]] {
    lappend inputs $port
    dict set clock_of [get_full_name $port] $clock
  }
  foreach port [get_ports [dict get $groups outputs]] {
    lappend outputs $port
    dict set clock_of [get_full_name $port] $clock
  }
}
set clock_ports [get_ports [dict keys $port_clocks]]

# Every port of the design must be in exactly one group, or its arcs would go unchecked
set listed [expr {[llength $inputs] + [llength $outputs]}]
if {$listed != [dict size $clock_of]
    || $listed + [llength $clock_ports] != [llength [all_inputs]] + [llength [all_outputs]]} {
  error "check_views: $listed ports in the groups, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"
}

proc clock_of {port} {
  return [dict get $::clock_of [get_full_name $port]]
}

proc finite {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "check_views: $what reads $value"
  }
  return [format %.4f $value]
}

# slew and loads of the check
# They lie between the points of the models' tables, so that the check sees
# the lookup error as well.
set check_slew 14
set check_loads [dict create in_ready 3 {out_valid out_last out_data[*]} 12 \
  {reg_ack reg_rdata[*] scan_out[*]} 6]
set_input_transition $check_slew [concat $clock_ports $inputs]
dict for {ports load} $check_loads {
  set_load $load [get_ports $ports]
}
say slew $check_slew

# The SPEF is read after the loads. OpenSTA folds the port loads into the
# nets' reduced parasitics at the first timing update and doesn't redo it
# for a later set_load.
read_spef $results/final.spef
foreach port $outputs {
  say load [get_full_name $port] [sta::format_capacitance [sta::port_ext_pin_cap $port max] 4]
}

# combinational arcs
# Every data input in the fanin of an output, short of a register, has an arc
# to it. The SDC's hold waivers from the resets are lifted, as the models
# carry an early delay there too.
unset_path_exceptions -hold -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
unset_path_exceptions -hold -from [get_ports rst_reg_n] -to [get_ports {reg_ack reg_rdata[*]}]
set combinational 0
foreach output $outputs {
  foreach pin [get_fanin -to $output -startpoints_only -flat -trace_arcs enabled] {
    set input [get_ports -quiet [get_full_name $pin]]
    if {[llength $input] != 1 || [lsearch -exact $inputs $input] < 0} continue
    set_input_delay 0 -clock [clock_of $input] $input
    set_output_delay 0 -clock [clock_of $output] $output
    foreach from_edge {rise fall} {
      foreach to_edge {rise fall} {
        set what "[get_full_name $input] $from_edge to [get_full_name $output] $to_edge"
        set values {}
        foreach side {max min} {
          set paths [find_timing_paths -${from_edge}_from $input -${to_edge}_to $output -path_delay $side]
          if {[llength $paths] == 1} {
            lappend values [finite [get_property [lindex [get_property [lindex $paths 0] points] end] arrival] $what]
          } elseif {[llength $paths] > 1} {
            error "check_views: [llength $paths] paths from $what"
          }
        }
        if {[llength $values] == 1} {
          error "check_views: $what has one side only"
        }
        if {[llength $values] == 2} {
          say arc combinational [get_full_name $output] [get_full_name $input] $from_edge $to_edge {*}$values
          incr combinational
        }
      }
    }
    unset_input_delay -clock [clock_of $input] $input
    unset_output_delay -clock [clock_of $output] $output
  }
}
if {$combinational == 0} {
  error "check_views: no combinational arc"
}

# setup and hold at the inputs, from an input delay of 0
# The paths from inputs to outputs are left to the combinational arcs, or
# their max delays would count into the setup of rst_n.
set_false_path -from $inputs -to $outputs
foreach port $inputs {
  set_input_delay 0 -clock [clock_of $port] $port
}
foreach port $outputs {
  set_output_delay 0 -clock [clock_of $port] $port
}
set untimed {}
foreach port $inputs {
  set name [get_full_name $port]
  set clock [clock_of $port]
  set sides 0
  foreach side {max min} kind {setup hold} {
    # Pin slack reads 0 where no path passes, so each port is asked for a path first
    if {[llength [find_timing_paths -from $port -path_delay $side]] == 0} continue
    incr sides
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      set value [expr {$kind eq "setup" ? [dict get $period $clock] - $slack : -$slack}]
      say arc $kind $name $clock $edge [finite $value "$kind of $name $edge"]
    }
  }
  if {$sides == 0} {
    lappend untimed $name
  }
}

# clock to output, from the paths that the clock launches into an output delay of 0
foreach port $outputs {
  set name [get_full_name $port]
  set clock [clock_of $port]
  set sides 0
  foreach edge {rise fall} {
    set values {}
    foreach side {max min} {
      set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
      if {[llength $paths] == 1} {
        lappend values [finite [get_property [lindex [get_property [lindex $paths 0] points] end] arrival] \
          "$side clock to output of $name $edge"]
      }
    }
    if {[llength $values] == 2} {
      say arc clock_to_output $name $clock $edge {*}$values
      incr sides
    } elseif {[llength $values] == 1} {
      error "check_views: clock to output of $name $edge has one side only"
    }
  }
  if {$sides == 0} {
    lappend untimed $name
  }
}

foreach name $untimed {
  say untimed $name
}
say end
close $out
file rename -force $out_file.new $out_file
