# Molonglo-FPC 1 GHz speed grade: the stage settings and steps of its own,
# read by flow/scripts/load.tcl through GRADE_SETTINGS. What is not set here
# runs as in the 850 MHz grade.

# Setup is repaired to 20 ps above the period at every stage, the grade's
# target at SS, so that what routing takes back is already in hand.
dict set ::grade place_setup_margin 20
dict set ::grade cts_setup_margin 20
dict set ::grade route_setup_margin 20
dict set ::grade eco_setup_margin 20
# and the ECO stage repairs a routed database whose setup is below it
dict set ::grade eco_setup_target 20.0

# Port registers later than the mean arrival of all clk registers by more
# than this, in ps at the slow corner, are moved to a clock buffer of their own
dict set ::grade port_register_late 35.0

# Registers on the port paths of clk: the stream ports and the scan ends,
# which sign-off times in the functional mode too
proc port_registers {} {
  set inputs [get_ports {in_valid in_last in_data[*] out_ready scan_in[*]}]
  set outputs [get_ports {in_ready out_valid out_last out_data[*] scan_out[*]}]
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set cell [$pin instance]
    if {![string match *DFF* [get_property $cell ref_name]] && ![string match SDF* [get_property $cell ref_name]]} continue
    set clocks [lmap clock [get_property [get_pins [get_full_name $cell]/CLK] clocks] {get_name $clock}]
    if {$clocks ne "clk"} continue
    dict set names [get_full_name $cell] 1
  }
  return [dict keys $names]
}

# Late arrival of the rising edge at a flop's clock pin, in ps
proc clock_arrival {name} {
  return [get_property [get_pins $name/CLK] arrival_max_rise]
}

# Mean late arrival over every flop of clk, gated or not
proc clk_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match *DFF* [get_property [$pin instance] ref_name]] &&
        ![string match SDF* [get_property [$pin instance] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc port_register_report {label mean registers} {
  set worst 0.0
  set worst_name ""
  set over 0
  foreach name $registers {
    set offset [expr {[clock_arrival $name] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    if {$offset > [grade_setting port_register_late 35.0]} {
      incr over
    }
  }
  puts [format "Port registers %s: %d on clk, mean of all clk flops %.1f ps, worst %+.1f ps at %s, %d later than %+.1f ps" \
    $label [llength $registers] $mean $worst $worst_name $over [grade_setting port_register_late 35.0]]
}

# Driver of a net, as a database instance, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Mean late arrival at SS of the port registers against that of all clk
# flops, and the worst port register's offset from it, in ps
proc port_register_offsets {registers} {
  set mean [clk_mean_arrival]
  set sum 0.0
  set worst 0.0
  foreach name $registers {
    set offset [expr {[clock_arrival $name] - $mean}]
    set sum [expr {$sum + $offset}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return [list [expr {$sum / [llength $registers]}] $worst]
}

# The chain of single-load buffers that the tree builder puts between the clk
# port and the tree of the ungated flops, found from an ungated port register
proc delay_chain {registers} {
  set block [ord::get_db_block]
  foreach name $registers {
    set iterm [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    set chain {}
    set gated 0
    while {1} {
      set net [$iterm getNet]
      set driver [net_driver $net]
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
        break
      }
      if {[llength [$net getITerms]] == 2 && [string match BUF* $master]} {
        lappend chain $driver
      }
      set iterm [$driver findITerm A]
    }
    if {!$gated} {
      return $chain
    }
  }
  return {}
}

# A buffer of the chain is bypassed: its loads go to its input net, and it
# is deleted only once the bypass is kept
proc bypass_chain_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
    lappend loads $iterm
  }
  return $loads
}

proc restore_chain_buffer {inst loads} {
  set output [[$inst findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

proc delete_chain_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  set name [$inst getName]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $name
}

# The tree builder delays the whole tree of the ungated flops, which holds
# most port registers, by a chain of single-load buffers, so that it clocks
# them about 30 ps after the gated flops on average (the trial at 1,000 ps:
# ungated 334.2 ps, gated 298.5 ps, port registers up to 61 ps after the
# mean of all at SS). Buffers are taken out of that chain one at a time, for
# as long as the worst port register comes nearer the mean of all clk flops.
# Release 1.1's tree left them up to 53.5 ps after the mean at SS, against
# the 1 GHz grade's bound of 50 ps (5% of the period).
proc grade_step_cts_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  set registers [port_registers]
  port_register_report "before balancing" [clk_mean_arrival] $registers
  lassign [port_register_offsets $registers] mean_offset worst
  set chain [delay_chain $registers]
  puts "Delay chain of the ungated tree: [llength $chain] buffers, [join [lmap inst $chain {$inst getName}] { }]"
  set removed {}
  while {[llength $chain] > 0} {
    # the buffer nearest the clock port goes first
    set inst [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set name [$inst getName]
    set loads [bypass_chain_buffer $inst]
    estimate_parasitics -placement
    lassign [port_register_offsets $registers] new_mean_offset new_worst
    puts [format "Without %s: port registers %+.1f ps from the mean on average, worst %+.1f ps (before %+.1f)" \
      $name $new_mean_offset $new_worst $worst]
    if {abs($new_worst) >= abs($worst)} {
      # put it back: a buffer of the same master on the same input, driving
      # the loads that were moved
      restore_chain_buffer $inst $loads
      estimate_parasitics -placement
      break
    }
    delete_chain_buffer $inst
    lappend removed $name
    set worst $new_worst
  }
  puts "Delay chain: [llength $removed] buffers taken out: $removed"
  global_connect
  detailed_placement
  estimate_parasitics -placement
  port_register_report "after the delay chain" [clk_mean_arrival] $registers
  move_late_port_registers $registers
  port_register_report "after balancing" [clk_mean_arrival] $registers
}

# The clock gate above a clock net, or "clk" for the ungated tree
proc clock_domain {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Leaf nets of the tree: clock nets driven by a buffer and loaded by flops,
# each with its driver's output pin as the timer names it
proc leaf_nets {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# A port register still later than the bound after the chain goes to the
# leaf net of its own clock domain, within 30 um of it, whose buffer puts its
# clock pin nearest the mean: the scan ends, which the chains take from the
# tree's order, can sit on late leaves.
proc move_late_port_registers {registers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [grade_setting port_register_late 35.0]
  set mean [clk_mean_arrival]
  set leaves [leaf_nets]
  set moved 0
  foreach name $registers {
    set arrival [clock_arrival $name]
    if {$arrival - $mean <= $limit} continue
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set iterm [$inst findITerm CLK]
    set own [$iterm getNet]
    set own_driver [net_driver $own]
    # the register's pin lies this far behind its buffer's output
    set own_output [get_pins "[string map {\\ {}} [$own_driver getName]]/Y"]
    set behind [expr {$arrival - [get_property $own_output arrival_max_rise]}]
    set domain [clock_domain $own]
    lassign [$inst getLocation] x y
    set best ""
    set best_offset [expr {$arrival - $mean}]
    foreach net $leaves {
      if {$net eq $own} continue
      set driver [net_driver $net]
      lassign [$driver getLocation] bx by
      if {abs($bx - $x) + abs($by - $y) > 30 * $dbu} continue
      if {[clock_domain $net] ne $domain} continue
      set output [get_pins "[string map {\\ {}} [$driver getName]]/Y"]
      set offset [expr {[get_property $output arrival_max_rise] + $behind - $mean}]
      if {abs($offset) < abs($best_offset)} {
        set best $net
        set best_offset $offset
      }
    }
    if {$best eq ""} {
      puts [format "Port register %s: %+.1f ps, no nearer leaf within 30 um" $name [expr {$arrival - $mean}]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "Port register %s: %+.1f ps on %s, about %+.1f ps on %s" $name [expr {$arrival - $mean}] \
      [$own getName] $best_offset [$best getName]]
  }
  puts "Port registers moved to another leaf: $moved"
  estimate_parasitics -placement
}
