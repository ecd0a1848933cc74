# Molonglo-FPC ECO: the patch's clock sinks onto the trees
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
read_db $results/eco_patch.odb
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The ungated leaf nets of clk: driven by a tree buffer whose path up to the
# port passes buffers only, and loaded by flops
proc ungated_leaves {clock} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[is_flop [$iterm getInst]]} {
        incr flops
      }
    }
    if {$flops == 0} continue
    set up $driver
    set ungated 1
    while {1} {
      set input [[$up findITerm A] getNet]
      if {[$input getName] eq $clock} break
      set up [net_driver $input]
      if {$up eq "" || ![string match BUF* [[$up getMaster] getName]]} {
        set ungated 0
        break
      }
    }
    if {$ungated} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Late arrival at SS of a clock pin, in ps
proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc clk_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Registers on the port paths of clk and the worst of them against the mean
proc port_register_report {label} {
  set inputs [get_ports {in_valid in_last in_data[*] out_ready scan_in[*]}]
  set outputs [get_ports {in_ready out_valid out_last out_data[*] scan_out[*]}]
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set cell [$pin instance]
    set ref [get_property $cell ref_name]
    if {![string match *DFF* $ref] && ![string match SDF* $ref]} continue
    set clocks [lmap clock [get_property [get_pins [get_full_name $cell]/CLK] clocks] {get_name $clock}]
    if {$clocks ne "clk"} continue
    dict set names [get_full_name $cell] 1
  }
  set mean [clk_mean]
  set worst 0.0
  set worst_name ""
  foreach name [dict keys $names] {
    set offset [expr {[arrival $name/CLK] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  set stall [arrival "u_stall_counter.stall_sample\$_SDFF_PN0_/CLK"]
  puts [format "Port registers %s: %d on clk, mean of all clk flops %.1f ps, worst %+.1f ps at %s, stall_sample %+.1f ps" \
    $label [dict size $names] $mean $worst $worst_name [expr {$stall - $mean}]]
}

proc clock_slew_report {label} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Clock pins %s: worst slew %.1f ps at SS, at %s" $label $worst $worst_pin]
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
port_register_report "as patched"
clock_slew_report "as patched"

# clk: the new flops and clock gates on its root net go to leaves
# Each takes the ungated leaf within 30 um whose buffer would clock it nearest
# the mean arrival of all clk flops, which keeps the new port register,
# stall_sample, inside the port-register skew.
set clk_net [$block findNet clk]
set mean [clk_mean]
set leaves [ungated_leaves clk]
set changed {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {![is_flop $inst] && ![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_offset 1e9
  foreach net $leaves {
    set driver [net_driver $net]
    lassign [$driver getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > 30 * $dbu} continue
    set output [get_pins "[string map {\\ {}} [$driver getName]]/Y"]
    set offset [expr {[get_property $output arrival_max_rise] - $mean}]
    if {abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    error "no ungated clk leaf within 30 um of [$inst getName]"
  }
  $iterm disconnect
  $iterm connect $best
  lappend changed [$best getName]
  puts [format "%s on %s, leaf buffer %+.1f ps from the mean" [$inst getName] [$best getName] $best_offset]
}
estimate_parasitics -placement
port_register_report "after the clk sinks"
clock_slew_report "after the clk sinks"

# A buffer under each new clock gate
# An ICGx1 into its 16 flops, spread over the patch's cells, left about 175 ps
# of clock-pin slew at SS on the placement estimate, so each gate drives a
# BUFx8 at the centre of its flops, and the buffer drives the flops.
set db [ord::get_db]
set gate_buffers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![string match u_stall_counter.* [$inst getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set flops [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set xs [lmap iterm $flops {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $flops {lindex [[$iterm getInst] getLocation] 1}]
  set index [llength $gate_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] clkbuf_eco_gate_$index]
  set leaf_net [odb::dbNet_create $block clknet_eco_gate_$index]
  $leaf_net setSigType CLOCK
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $leaf_net
  $buffer setLocation [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}] \
    [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
  $buffer setPlacementStatus PLACED
  lappend gate_buffers $buffer
  lappend changed [$gated getName] [$leaf_net getName]
  puts "[$inst getName]: [llength $flops] flops behind [$buffer getName]"
}

# clk_reg: its tree is taken out and built again for all its sinks
set tree {}
set frontier [list [$block findNet clk_reg]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    lappend tree $inst
    # the tree builder's dummy loads drive nothing
    if {$output ne "NULL"} {
      lappend frontier $output
    }
  }
}
set root [$block findNet clk_reg]
set sinks 0
foreach inst $tree {
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    $iterm disconnect
    $iterm connect $root
    incr sinks
  }
}
set root_place [[lindex $tree 0] getLocation]
set removed_tree {}
foreach inst $tree {
  set output [[$inst findITerm Y] getNet]
  lappend removed_tree [$inst getName]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
set sinks [llength [$root getITerms]]
puts "clk_reg tree: [llength $removed_tree] buffers taken out ([join $removed_tree { }]), $sinks sinks on the root"

# The tree builder crashed on this database with only clk_reg given
# (TritonCTS::separateMacroRegSinks), so the tree is built here: the sinks
# are halved along the longer side of their box until a group has at most 24,
# each group gets a BUFx8 leaf at its centre, and one BUFx12f root at the old
# root's place drives the leaves.
proc split_sinks {sinks} {
  if {[llength $sinks] <= 24} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  # Sinks at one coordinate keep the order of their instance names. lsort is
  # stable, and an object's handle is an address that differs between runs.
  set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] [[$iterm getInst] getName] $iterm}]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {lindex $entry 2}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]]] [split_sinks [lrange $ordered $half end]]]
}

set sinks [$root getITerms]
set groups [split_sinks $sinks]
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_eco_root_clk_reg]
set trunk [odb::dbNet_create $block clknet_eco_root_clk_reg]
$trunk setSigType CLOCK
[$root_buffer findITerm A] connect $root
[$root_buffer findITerm Y] connect $trunk
$root_buffer setLocation {*}$root_place
$root_buffer setPlacementStatus PLACED
set built [list $root_buffer]
set index 0
foreach group $groups {
  set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
  set x [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}]
  set y [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
  set leaf [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] clkbuf_eco_leaf_${index}_clk_reg]
  set leaf_net [odb::dbNet_create $block clknet_eco_leaf_${index}_clk_reg]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $trunk
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  lappend built $leaf
  incr index
}
puts "clk_reg tree: [llength $built] buffers built, leaves of [join [lmap group $groups {llength $group}] {, }] sinks"
place_new_cells [concat $gate_buffers $built] ECO_CLOCK_FILL_
global_connect

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
port_register_report "after the clk_reg tree"
clock_slew_report "after the clk_reg tree"
report_clock_latency -clock clk_reg
report_check_types -max_slew -max_capacitance -max_fanout -violators

# every clock net that changed loses its wire for the router
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  set name [$net getName]
  if {$name eq "clk_reg" || $name in $changed || ($driver ne "" && $driver in $built)} {
    lappend changed $name
  }
}
set changed [lsort -unique $changed]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $results/eco_changed.txt a]
puts $channel [join $changed \n]
close $channel
puts "Clock nets changed: [llength $changed]"
set channel [open $reports/eco_clock.rpt w]
puts $channel "clk_reg tree buffers removed: [join $removed_tree { }]"
puts $channel "clk_reg tree buffers built: [join [lmap inst $built {$inst getName}] { }]"
puts $channel "clock gate buffers: [join [lmap inst $gate_buffers {$inst getName}] { }]"
puts $channel "clock nets changed: [llength $changed]"
close $channel
write_db $results/eco_clock.odb
