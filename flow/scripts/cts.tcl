# Molonglo-FPC clock trees for clk and clk_reg, then repair at the slow and fast corners
source [file join [file dirname [info script]] load.tcl]
read_db $results/stitch.odb
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7. M5's figures give the tree builder the real wire delay.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the six SRAMs on a macro tree of their own and
# clock them well ahead of the flops. They are hung on the register tree
# after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[$net getName] in {clk clk_reg}} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins held back: [llength $macro_clocks]"

# Both trees start at their north-edge pins, clk at the centre of the edge.
# Clock gates sit inside the tree and their branches are balanced by level.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# A leaf buffer whose path up to the clock port passes buffers only
proc ungated {inst clock} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[$net getName] eq $clock} {
      return 1
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

# A leaf buffer of the register tree, which drives flops. The tree builder
# puts the clock gates on a tree of their own, about 250 ps shorter.
proc drives_flops {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match *DFF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SRAM clock pins on buffers of their own
# Each SRAM clock pin gets a buffer of the leaf master, fed from the net one
# level above the nearest ungated leaf buffer of the register tree, so that
# the SRAM with its own buffer is clocked with the leaves. Fed from the leaf
# buffer's own input, the staging SRAMs were clocked 45 ps after the
# block-floating registers, which cost their read path that much (run r12).
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm clock
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    if {![ungated $inst $clock] || ![drives_flops $inst]} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set parent_net [[$best findITerm A] getNet]
  foreach pin [$parent_net getITerms] {
    if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set parent_net [[[$pin getInst] findITerm A] getNet]
    }
  }
  incr index
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$index"]
  set sram_net [odb::dbNet_create $block "clknet_sram_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on clkbuf_sram_$index, beside [$best getName] from [$parent_net getName]"
}
global_connect
detailed_placement

# scan chains in the order of the clock tree, before any hold repair
source [file join [file dirname [info script]] scan_order.tcl]
restitch_scan_chains $block $results/scan_chains.json
grade_step cts_tree

# propagated clocks, and the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Shift paths get hold repair only with scan_en free
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# repair at both corners
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [grade_setting cts_setup_margin 0] -repair_tns 100 \
  {*}[grade_setting cts_setup_args {}]
grade_step cts_repair

# The kit's hold cells are barred by the stock don't-use list (*xp*), which
# left the repair only BUFx2 and chains of up to six on a scan link. They are
# freed for hold repair alone and barred again before anything else sizes.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $results/cts.odb
