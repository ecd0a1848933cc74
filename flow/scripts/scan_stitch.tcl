# Molonglo-FPC scan chains, stitched by location on the placed design
source [file join [file dirname [info script]] load.tcl]
read_db $results/place.odb
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]

# Port behind a net, through clock gates and buffers
proc source_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by clock domain
set domains {clk {} clk_reg {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [source_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $port [list $inst $x $y]
}

# Order of one strip of flops: down its west half and up its east half,
# in bands that alternate in x, so that both chain ends lie at the north
# edge with the scan pins.
proc strip_order {flops band} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] \
          direction {-decreasing -increasing} {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set turn 0
    foreach key [lsort -integer $direction [dict keys $bands]] {
      set along [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer $along -index 1 [dict get $bands $key]] {
        lappend order [lindex $flop 0]
      }
      incr turn
    }
  }
  return $order
}

# chains 0 to 7 in strips from west to east, chain 8 on clk_reg
set band [expr {round(1.08 * $units)}]
set chains {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
for {set k 0} {$k < 8} {incr k} {
  set first [expr {$k * $count / 8}]
  set last [expr {($k + 1) * $count / 8 - 1}]
  lappend chains [list $k clk [strip_order [lrange $clk_flops $first $last] $band]]
}
lappend chains [list 8 clk_reg [strip_order [dict get $domains clk_reg] $band]]

# The buffer at a scan port, or a new one beside the pin
proc port_buffer {bterm} {
  global block buffer_master units
  set net [$bterm getNet]
  set name [string map {[ _ ] {}} [$bterm getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
      return $inst
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$pin xMin] [expr {[$core yMax] - 2 * $units}]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm Y] connect $inner
  }
  return $buffer
}

# stitching
# Each SDFH stores SI inverted at QN, so every stage of a chain inverts.
set listing {}
foreach chain $chains {
  lassign $chain k clock flops

  # A chain must not end on a synchronizer's first stage
  set end [llength $flops]
  while {[string match *sync*stage1* [[lindex $flops [incr end -1]] getName]]} {}
  set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

  set input_buffer [port_buffer [$block findBTerm "scan_in\[$k\]"]]
  set shift [[$input_buffer findITerm Y] getNet]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $shift
    if {[source_port [[$flop findITerm SE] getNet]] ne "scan_en"} {
      error "[$flop getName] SE is not on scan_en"
    }
    set shift [[$flop findITerm QN] getNet]
  }
  set output_buffer [port_buffer [$block findBTerm "scan_out\[$k\]"]]
  set input [$output_buffer findITerm A]
  $input disconnect
  $input connect $shift

  set names {}
  foreach flop $flops {
    lappend names "\"[string map {\\ {}} [$flop getName]]\""
  }
  lappend listing [format {    {"chain": %d, "clock": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d,
     "cells": [%s]}} $k $clock $k $k [llength $flops] [join $names ", "]]
  puts "Chain $k on $clock: [llength $flops] flops"
}

# tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      break
    }
  }
}
puts "Tie cells removed: $removed"

set stream [open $results/scan_chains.json w]
puts $stream "{\n  \"scan_enable\": \"scan_en\",\n  \"shift_period_ns\": 10,\n  \"cell_inverts\": true,\n  \"chains\": \["
puts $stream [join $listing ",\n"]
puts $stream "  \]\n}"
close $stream

global_connect
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns -max
write_db $results/stitch.odb
