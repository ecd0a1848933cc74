# Molonglo-FPC boundary arcs of one corner, measured flat with the SDC's derates
# Sourced by views.tcl with the corner's libraries, the database and the SDC
# copy read. It writes $arcs_file, from which write_models.py builds the late
# and the early model.

# grid
# Every data input gets the same transition, the clocks theirs, and every
# output the same load
set clock_slews {5 10 20 40 80}
set data_slews {5 10 20 40 80 160}
set loads {1 2 4 8 16 32}

set port_clocks [dict create \
  clk {
    inputs {in_valid in_last in_data[*] out_ready rst_n scan_en
      scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    outputs {in_ready out_valid out_last out_data[*]
      scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}} \
  clk_reg {
    inputs {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n scan_in[8]}
    outputs {reg_ack reg_rdata[*] scan_out[8]}}]

# The models leave out the clock uncertainty, which the chip sets for itself
set_clock_uncertainty 0 [all_clocks]

# ports and their clocks
set clock_ports [get_ports [dict keys $port_clocks]]
set data_inputs {}
set outputs {}
set clock_of [dict create]
dict for {clock groups} $port_clocks {
  foreach port [get_ports [dict get $groups inputs]] {
    lappend data_inputs $port
    dict set clock_of [get_full_name $port] $clock
  }
  foreach port [get_ports [dict get $groups outputs]] {
    lappend outputs $port
    dict set clock_of [get_full_name $port] $clock
  }
}
set listed [expr {[llength $data_inputs] + [llength $outputs] + [llength $clock_ports]}]
if {$listed != [dict size $clock_of] + [llength $clock_ports]
    || $listed != [llength [all_inputs]] + [llength [all_outputs]]} {
  error "characterize: $listed ports listed, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs in the design"
}
set period [dict create]
foreach clock [dict keys $port_clocks] {
  dict set period $clock [get_property [get_clocks $clock] period]
}

proc clock_of {port} {
  return [dict get $::clock_of [get_full_name $port]]
}

proc constrain_ports {ports command} {
  foreach port $ports {
    $command 0 -clock [clock_of $port] $port
  }
}

proc unconstrain_ports {ports command} {
  foreach port $ports {
    $command -clock [clock_of $port] $port
  }
}

proc finite {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "characterize: $what reads $value"
  }
  return [format %.4f $value]
}

set arcs [open $arcs_file.new w]
puts $arcs "corner $step"
puts $arcs "clock_slews $clock_slews"
puts $arcs "data_slews $data_slews"
puts $arcs "loads $loads"

# The SDC waives hold from the resets to the outputs they gate. The waivers
# are lifted here so that those arcs get an early delay too, and the chip
# sets its own.
unset_path_exceptions -hold -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
unset_path_exceptions -hold -from [get_ports rst_reg_n] -to [get_ports {reg_ack reg_rdata[*]}]

# A data input in the fanin of an output, other than through a register, has
# a combinational arc to it
set pairs {}
set through_inputs {}
set through_outputs {}
foreach output $outputs {
  foreach pin [get_fanin -to $output -startpoints_only -flat -trace_arcs enabled] {
    set inputs [get_ports -quiet [get_full_name $pin]]
    if {[llength $inputs] != 1 || [lsearch -exact $data_inputs [lindex $inputs 0]] < 0} continue
    lappend pairs [list [lindex $inputs 0] $output]
    if {[lsearch -exact $through_inputs [lindex $inputs 0]] < 0} {
      lappend through_inputs [lindex $inputs 0]
    }
    if {[lsearch -exact $through_outputs $output] < 0} {
      lappend through_outputs $output
    }
  }
}
if {[llength $pairs] == 0} {
  error "characterize: no combinational arc"
}

proc path_arrival {from_edge from to_edge to side} {
  set paths [find_timing_paths -${from_edge}_from $from -${to_edge}_to $to -path_delay $side]
  if {[llength $paths] == 0} {
    return ""
  }
  set end [lindex [get_property [lindex $paths 0] points] end]
  return [get_property $end arrival]
}

# The port nets' parasitics are read again after every change of load.
# OpenSTA folds the port loads into the nets' reduced parasitics at the first
# timing update and doesn't redo it for a new set_load, which leaves the
# delays at the old load or drops the wire. A copy of the SPEF with the nets
# that reach a port only takes a fraction of a second to read.
set source [open $spef_file]
set port_nets [open $work/port_nets.spef w]
set block {}
set kept 0
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    break
  }
  puts $port_nets $line
}
while {1} {
  if {[string match {\*D_NET *} $line] || [eof $source]} {
    if {[lsearch -glob $block {\*P *}] >= 0} {
      puts $port_nets [join $block "\n"]
      incr kept
    }
    if {[eof $source]} break
    set block {}
  }
  lappend block $line
  gets $source line
}
close $source
close $port_nets
if {$kept == 0} {
  error "characterize: no net of $spef_file reaches a port"
}

set timed [dict create]
foreach load $loads {
  set_load $load $outputs
  read_spef $work/port_nets.spef
  set_input_transition [lindex $clock_slews 0] $clock_ports

  # combinational arcs
  constrain_ports $through_inputs set_input_delay
  constrain_ports $through_outputs set_output_delay
  foreach data_slew $data_slews {
    set_input_transition $data_slew $through_inputs
    foreach pair $pairs {
      lassign $pair input output
      set names "[get_full_name $output] [get_full_name $input]"
      foreach from_edge {rise fall} {
        foreach to_edge {rise fall} {
          set late [path_arrival $from_edge $input $to_edge $output max]
          if {$late eq ""} continue
          set early [path_arrival $from_edge $input $to_edge $output min]
          set what "$names $from_edge to $to_edge at $data_slew ps and $load fF"
          puts $arcs "combinational $names $from_edge $to_edge $data_slew $load\
            [finite $late "late $what"] [finite $early "early $what"]\
            [finite [get_property $output slew_max_$to_edge] "late slew of $what"]\
            [finite [get_property $output slew_min_$to_edge] "early slew of $what"]"
        }
      }
    }
  }
  unconstrain_ports $through_inputs unset_input_delay
  unconstrain_ports $through_outputs unset_output_delay

  # setup, hold and clock to output
  # The paths from the inputs to the outputs are set aside here, since the
  # combinational arcs carry them, and their max delays would otherwise set
  # the setup of rst_n.
  set_false_path -from $data_inputs -to $outputs
  constrain_ports $data_inputs set_input_delay
  constrain_ports $outputs set_output_delay

  # Pin slack reads 0 where no path passes, so each port is asked for a path
  # of each side once
  if {[dict size $timed] == 0} {
    foreach port $data_inputs {
      foreach side {max min} {
        dict set timed [get_full_name $port] $side [llength [find_timing_paths -from $port -path_delay $side]]
      }
    }
    foreach port $outputs {
      foreach side {max min} {
        dict set timed [get_full_name $port] $side \
          [llength [find_timing_paths -from [get_clocks [clock_of $port]] -to $port -path_delay $side]]
      }
    }
    dict for {name sides} $timed {
      if {![dict get $sides max] && ![dict get $sides min]} {
        puts $arcs "untimed $name"
      }
    }
  }

  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports

    # The inputs' paths end at registers and macros, so setup and hold are
    # measured at the first load only
    if {$load == [lindex $loads 0]} {
      foreach data_slew $data_slews {
        set_input_transition $data_slew $data_inputs
        foreach port $data_inputs {
          set name [get_full_name $port]
          set clock [clock_of $port]
          foreach edge {rise fall} {
            set what "$name $edge at $clock_slew and $data_slew ps"
            if {[dict get $timed $name max]} {
              set setup [expr {[dict get $period $clock] - [get_property $port slack_max_$edge]}]
              puts $arcs "setup $name $clock $edge $clock_slew $data_slew [finite $setup "setup of $what"]"
            }
            if {[dict get $timed $name min]} {
              set hold [expr {-[get_property $port slack_min_$edge]}]
              puts $arcs "hold $name $clock $edge $clock_slew $data_slew [finite $hold "hold of $what"]"
            }
          }
        }
      }
    }

    foreach port $outputs {
      set name [get_full_name $port]
      set clock [clock_of $port]
      if {![dict get $timed $name max]} continue
      if {![dict get $timed $name min]} {
        error "characterize: $name has a late path from $clock and no early one"
      }
      foreach edge {rise fall} {
        set what "$name $edge at $clock_slew ps and $load fF"
        set late [expr {[dict get $period $clock] - [get_property $port slack_max_$edge]}]
        set early [get_property $port slack_min_$edge]
        puts $arcs "clock_to_output $name $clock $edge $clock_slew $load\
          [finite $late "late $what"] [finite $early "early $what"]\
          [finite [get_property $port slew_max_$edge] "late slew of $what"]\
          [finite [get_property $port slew_min_$edge] "early slew of $what"]"
      }
    }
  }
  unconstrain_ports $data_inputs unset_input_delay
  unconstrain_ports $outputs unset_output_delay
  unset_path_exceptions -from $data_inputs -to $outputs
}
puts $arcs "end"
close $arcs
file rename -force $arcs_file.new $arcs_file
