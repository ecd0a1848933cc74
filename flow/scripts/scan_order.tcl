# Scan chains restitched in the order of the built clock tree
# Flops on one clock leaf (the buffer or gate that drives their CLK pins) are
# linked to each other, so that a QN to SI link sees the skew of one leaf net
# only. The chains stitched by location before the tree crossed from leaf to
# leaf at almost every link, and the hold repair then covered the divergent
# part of two 300 ps branches at 5% on-chip variation on each of them.

proc scan_plain {name} {
  return [string map {\\ ""} $name]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one leaf in a short path from the point given, nearest first
proc scan_leaf_path {flops x y} {
  set path {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign [lrange $flop 1 2] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend path $flop
    lassign [lrange $flop 1 2] x y
    set flops [lreplace $flops $best $best]
  }
  return $path
}

# Order of one chain: leaf groups down the west half of the chain's strip and
# up its east half in bands of about one leaf's height, alternating in x, so
# that both chain ends lie at the north edge with the scan pins. The flops of
# each group follow in a short path from where the chain stands.
proc scan_chain_order {flops band start_x start_y} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set count [llength $members]
    lappend centres [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set centres [lsort -integer -index 1 [lsort -index 0 $centres]]
  set half [expr {[llength $centres] / 2}]
  set leaves {}
  foreach part [list [lrange $centres 0 [expr {$half - 1}]] [lrange $centres $half end]] \
          direction {-decreasing -increasing} {
    set bands [dict create]
    foreach centre $part {
      dict lappend bands [expr {[lindex $centre 2] / $band}] $centre
    }
    set turn 0
    foreach key [lsort -integer $direction [dict keys $bands]] {
      set along [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
      foreach centre [lsort -integer $along -index 1 [dict get $bands $key]] {
        lappend leaves [lindex $centre 0]
      }
      incr turn
    }
  }
  set order {}
  set x $start_x
  set y $start_y
  foreach leaf $leaves {
    foreach flop [scan_leaf_path [dict get $groups $leaf] $x $y] {
      lappend order [lindex $flop 0]
      lassign [lrange $flop 1 2] x y
    }
  }
  return $order
}

proc restitch_scan_chains {block listing_file} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # flops of each chain's clock, with their leaf
  set domains [dict create clk {} clk_reg {}]
  set chain_clock [dict create]
  for {set k 0} {$k < 9} {incr k} {
    dict set chain_clock $k [expr {$k == 8 ? "clk_reg" : "clk"}]
  }
  set old_count [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [scan_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq ""} {
      error "scan order: [scan_plain [$inst getName]] has an undriven clock"
    }
    lassign [scan_centre $inst] x y
    lappend all_flops [list $inst $x $y [$leaf getName]]
  }

  # Each chain's flops as the stitcher left them, from scan_in through SI
  # and QN, which gives every flop its clock domain
  set chains {}
  for {set k 0} {$k < 9} {incr k} {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan order: no scan ports of chain $k"
    }
    set in_buffer ""
    foreach iterm [[$in_port getNet] getITerms] {
      set in_buffer [$iterm getInst]
    }
    set start [[$in_buffer findITerm Y] getNet]
    set out_buffer [scan_driver [$out_port getNet]]
    set end_pin [$out_buffer findITerm A]
    set members {}
    set net $start
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      lappend members $next
      set net [[$next findITerm QN] getNet]
    }
    if {[$end_pin getNet] ne $net} {
      error "scan order: chain $k does not end at scan_out\[$k\]"
    }
    lappend chains [list $k $start $end_pin $members]
    dict set old_count $k [llength $members]
  }

  # chains 0 to 7 over the clk flops in strips of leaf groups from west to
  # east, chain 8 alone on clk_reg
  set clk_members {}
  set reg_members {}
  foreach chain $chains {
    lassign $chain k start end_pin members
    foreach inst $members {
      dict set in_chain [$inst getName] $k
      if {$k == 8} { lappend reg_members [$inst getName] } else { lappend clk_members [$inst getName] }
    }
  }
  set clk_flops {}
  set reg_flops {}
  foreach flop $all_flops {
    set name [[lindex $flop 0] getName]
    if {![dict exists $in_chain $name]} {
      error "scan order: [scan_plain $name] is on no chain"
    }
    if {[dict get $in_chain $name] == 8} { lappend reg_flops $flop } else { lappend clk_flops $flop }
  }

  # leaf groups sorted by their centre in x, cut into eight equal strips
  set leaf_x [dict create]
  foreach flop $clk_flops {
    dict lappend leaf_x [lindex $flop 3] [lindex $flop 1]
  }
  set ranked {}
  foreach flop $clk_flops {
    set xs [dict get $leaf_x [lindex $flop 3]]
    set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lappend ranked [list $centre [lindex $flop 3] [lindex $flop 1] [scan_plain [[lindex $flop 0] getName]] $flop]
  }
  set ranked [lsort -index 3 $ranked]
  set ranked [lsort -integer -index 2 $ranked]
  set ranked [lsort -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]
  set count [llength $ranked]
  set band [expr {round(4.32 * $units)}]
  set top [$core yMax]
  set new_chains {}
  for {set k 0} {$k < 8} {incr k} {
    set strip {}
    foreach entry [lrange $ranked [expr {$k * $count / 8}] [expr {($k + 1) * $count / 8 - 1}]] {
      lappend strip [lindex $entry 4]
    }
    set west [lindex [lsort -integer -index 1 $strip] 0 1]
    lappend new_chains [list $k [scan_chain_order $strip $band $west $top]]
  }
  set west [lindex [lsort -integer -index 1 $reg_flops] 0 1]
  lappend new_chains [list 8 [scan_chain_order $reg_flops $band $west $top]]

  # restitch
  foreach chain $chains {
    foreach inst [lindex $chain 3] {
      [$inst findITerm SI] disconnect
    }
  }
  set listing {}
  set links 0
  set same_leaf 0
  foreach chain $chains new $new_chains {
    lassign $chain k start end_pin
    set flops [lindex $new 1]

    # A chain must not end on a synchronizer's first stage
    set end [llength $flops]
    while {[string match *sync*stage1* [[lindex $flops [incr end -1]] getName]]} {}
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

    set shift $start
    set previous ""
    foreach flop $flops {
      [$flop findITerm SI] connect $shift
      set shift [[$flop findITerm QN] getNet]
      set leaf [[scan_driver [[$flop findITerm CLK] getNet]] getName]
      if {$previous ne ""} {
        incr links
        if {$leaf eq $previous} { incr same_leaf }
      }
      set previous $leaf
    }
    $end_pin disconnect
    $end_pin connect $shift
    set clock [dict get $chain_clock $k]
    set names {}
    foreach flop $flops {
      lappend names "\"[scan_plain [$flop getName]]\""
    }
    lappend listing [format {    {"chain": %d, "clock": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d,
     "cells": [%s]}} $k $clock $k $k [llength $flops] [join $names ", "]]
    puts "Chain $k on $clock: [llength $flops] flops, [dict get $old_count $k] before"
  }
  puts "Scan links within one clock leaf: $same_leaf of $links"

  set stream [open $listing_file w]
  puts $stream "{\n  \"scan_enable\": \"scan_en\",\n  \"shift_period_ns\": 10,\n  \"cell_inverts\": true,\n  \"chains\": \["
  puts $stream [join $listing ",\n"]
  puts $stream "  \]\n}"
  close $stream
}
