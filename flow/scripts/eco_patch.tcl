# Molonglo-FPC functional ECO: the patched RTL's changed cones copied into the routed database
source [file join [file dirname [info script]] load.tcl]
read_db $::env(ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set started [clock seconds]

# changed cones
# The patched synthesis is read from a copy, which the final check reads too.
set synth $results/eco_synth.v
file copy -force $::env(ECO_SYNTH) $synth
set patch_file $results/eco_patch.txt
puts [exec python3 [file join [file dirname [info script]] eco_cones.py] patch \
  $::env(ECO_RELEASE_SYNTH) $synth $patch_file {*}$::env(SLOW_LIB_FILES) 2>@1]

set endpoints {}
set gates {}
set registers {}
set clock_gates {}
set pins {}
set moves {}
set channel [open $patch_file]
foreach line [split [string trimright [read $channel] \n] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    endpoint { lappend endpoints [lrange $fields 1 end] }
    gate { lappend gates [lrange $fields 1 end] }
    register { lappend registers [lrange $fields 1 end] }
    clock_gate { lappend clock_gates [lrange $fields 1 end] }
    pin { lappend pins [lrange $fields 1 end] }
    move { lappend moves [lrange $fields 1 end] }
    gone - lost { error "ECO: the patched synthesis drops [lrange $fields 1 end]" }
    default { error "ECO: unreadable line in $patch_file: $line" }
  }
}
close $channel

puts "Changed endpoints:"
set endpoint_counts [dict create]
foreach endpoint $endpoints {
  lassign $endpoint kind name pin reason
  puts [format "  %-10s %-5s %s%s" $kind $reason $name [expr {$pin eq "-" ? "" : " $pin"}]]
  if {$kind eq "register" || $kind eq "clock_gate"} {
    dict set endpoint_counts "$kind $reason" $name 1
  } else {
    dict set endpoint_counts "$kind $reason" "$name $pin" 1
  }
}

# Names in the database escape the brackets of the synthesized names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Every net that gains or loses a pin loses its wire at the end
set touched [dict create]
proc attach {iterm net} {
  dict set ::touched [$net getName] 1
  $iterm connect $net
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
    $iterm disconnect
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# An input port's logic net: past the hold buffers and the port buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst]} break
    set net [[$inst findITerm Y] getNet]
    if {[string match input* [$inst getName]]} break
  }
  return $net
}

proc new_net {name} {
  if {[dict exists $::created_nets $name]} {
    return [dict get $::created_nets $name]
  }
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO: net $name is already in the database"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::created_nets $name $net
  dict set ::touched $name 1
  return $net
}

proc leaf_net {cell pin} {
  set inst [$::block findInst [db_name $cell]]
  if {$inst eq "NULL"} {
    error "ECO: leaf $cell is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $cell has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "eco_[regsub -all {[^A-Za-z0-9]+} "$cell $pin" _]"]
    attach $iterm $net
  }
  return $net
}

# The database net behind one reference of the patch
proc reference_net {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    net { return [new_net $name] }
    leaf { return [leaf_net $name $pin] }
    port { return [port_net $name] }
    default { error "ECO: unknown reference $reference" }
  }
}

# new cells
set created_nets [dict create]
set new_cells [dict create]
set class_counts [dict create flops 0 {clock gates} 0 gates 0 buffers 0 ties 0]
foreach gate $gates {
  lassign $gate name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "ECO: cannot create $name of $master_name"
  }
  dict set new_cells $name [odb::dbInst_create $block $master $name]
  if {[string match TIE* $master_name]} {
    dict incr class_counts ties
  } elseif {[regexp {^(BUF|HB)} $master_name]} {
    dict incr class_counts buffers
  } else {
    dict incr class_counts gates
  }
}

# Flops become their scan twins as in scan_swap.tcl: SDFHx of the same drive
# and flavour, storing D inverted at QN like the DFFHQNx of the synthesis.
set new_flops {}
foreach register $registers {
  lassign $register name master_name
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    error "ECO: $name is a $master_name, which has no scan twin"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "ECO: register $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict set new_cells $name $inst
  lappend new_flops $inst
  dict incr class_counts flops
}
set new_gates {}
foreach clock_gate $clock_gates {
  lassign $clock_gate name master_name
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
  dict set new_cells $name $inst
  lappend new_gates $inst
  dict incr class_counts {clock gates}
}

# connections
# Clock pins go on the roots of the clock ports, or on a clock gate's output.
set clock_sinks {}
set scan_enable_pins {}
foreach connection $pins {
  set inst [dict get $new_cells [lindex $connection 0]]
  set pin [lindex $connection 1]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [lindex $connection 0] has no pin $pin"
  }
  set reference [lrange $connection 2 end]
  if {$reference eq "scan_enable"} {
    lappend scan_enable_pins $iterm
    continue
  }
  if {$pin eq "CLK"} {
    lassign $reference kind name
    if {$kind eq "port"} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set net [reference_net $reference]
    }
    attach $iterm $net
    lappend clock_sinks $iterm
    continue
  }
  attach $iterm [reference_net $reference]
}
foreach flop $new_flops {
  lappend scan_enable_pins [$flop findITerm SE]
}
foreach inst $new_gates {
  [[$inst findITerm GCLK] getNet] setSigType CLOCK
}

# each new clock sink with its clock port, through a clock gate if any
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "ECO: clock net [$net getName] comes from no clock port"
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set clock_sinks [lmap iterm $clock_sinks {
  list [clock_root [$iterm getNet]] [plain_name [[$iterm getNet] getName]] [plain_name [[$iterm getInst] getName]]/CLK
}]

# changed endpoints onto their new cones
foreach move $moves {
  lassign $move kind name pin
  set net [reference_net [lrange $move 3 end]]
  if {$kind eq "output"} {
    # the port keeps its output buffer, whose input moves
    set port_net [[$block findBTerm $name] getNet]
    set driver [net_driver $port_net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [$port_net getITerms]] != 1} {
      error "ECO: output $name has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "ECO: endpoint $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
  }
  detach $iterm
  attach $iterm $net
}

# sweep
# Gates and tie cells that drive nothing go, repeatedly. Fill, taps, flops,
# clock gates, macros, port buffers and clock-tree cells always stay.
set fill_masters $::env(FILL_CELLS)
proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [lsearch -exact $::fill_masters $name] >= 0 || $name eq $::env(TAP_CELL_NAME)} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

set removed {}
set destroyed_nets 0
set queue {}
foreach inst [$block getInsts] {
  if {[sweepable $inst] && [drives_nothing $inst]} {
    lappend queue [$inst getName]
  }
}
while {[llength $queue] > 0} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $new_cells [plain_name $name]]} continue
  lappend removed [list [plain_name $name] [[$inst getMaster] getName]]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    detach $iterm
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr destroyed_nets
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne "" && [sweepable [$driver getInst]] && [drives_nothing [$driver getInst]]} {
      lappend queue [[$driver getInst] getName]
    }
  }
}
puts "Removed cells: [llength $removed]"
set stream [open $results/eco_removed.txt w]
foreach cell $removed {
  puts "  [lindex $cell 0] [lindex $cell 1]"
  puts $stream [join $cell \t]
}
close $stream

# start points
# A new cell starts at the mean of the existing pins it connects to: the
# driver of a net it reads, the loads of a net it drives. Cells between new
# cells only take the mean of their neighbours, found by repeated averaging.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set anchors [dict create]
set links [dict create]
dict for {name inst} $new_cells {
  dict set anchors $name {}
  dict set links $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] >= 0} continue
    set fresh [dict exists $created_nets [$net getName]]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      set other_name [plain_name [$other_inst getName]]
      if {[dict exists $new_cells $other_name]} {
        if {$fresh} {
          dict lappend links $name $other_name
        }
      } elseif {$fresh || [$iterm isOutputSignal] != [$other isOutputSignal]} {
        dict lappend anchors $name [centre $other_inst]
      }
    }
  }
}
set position [dict create]
dict for {name points} $anchors {
  if {[llength $points] > 0} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set position $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
for {set pass 0} {$pass < 200} {incr pass} {
  set next [dict create]
  dict for {name points} $anchors {
    foreach other [dict get $links $name] {
      if {[dict exists $position $other]} {
        lappend points [dict get $position $other]
      }
    }
    if {[llength $points] == 0} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set position $next
}
if {[dict size $position] != [dict size $new_cells]} {
  error "ECO: [expr {[dict size $new_cells] - [dict size $position]}] new cells reach no existing cell"
}

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set start [dict create]
dict for {name inst} $new_cells {
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  set x [expr {round(($x - [$master getWidth] / 2.0 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
  set y [expr {round(($y - [$master getHeight] / 2.0 - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set start $name [list $x $y]
}

# room
# Fill in one row that abuts forms a gap. Each new cell takes room in the
# nearest gap that still has enough, and only those gaps lose their fill.
set bin [expr {10 * $units}]
set gaps {}
set fill_by_row [dict create]
set fill_before 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
  incr fill_before
  set box [$inst getBBox]
  dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y fills} $fill_by_row {
  set gap {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1 inst
    if {[llength $gap] > 0 && [lindex $gap 2] == $x0} {
      lset gap 2 $x1
      lset gap 3 [concat [lindex $gap 3] [list $inst]]
    } else {
      if {[llength $gap] > 0} { lappend gaps $gap }
      set gap [list $y $x0 $x1 [list $inst]]
    }
  }
  lappend gaps $gap
}
set room [dict create]
set bins [dict create]
set index 0
foreach gap $gaps {
  lassign $gap y x0 x1
  dict set room $index [expr {$x1 - $x0}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    dict lappend bins "$bx,[expr {$y / $bin}]" $index
  }
  incr index
}

set used [dict create]
dict for {name inst} $new_cells {
  lassign [dict get $start $name] x y
  set width [[$inst getMaster] getWidth]
  set cx [expr {$x + $width / 2}]
  set cy [expr {$y + $row_height / 2}]
  set bx [expr {$cx / $bin}]
  set by [expr {$cy / $bin}]
  set best ""
  set best_distance 0
  for {set ring 0} {$ring < 200} {incr ring} {
    if {$best ne "" && ($ring - 1) * $bin > $best_distance} break
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring || ![dict exists $bins "[expr {$bx + $i}],[expr {$by + $j}]"]} continue
        foreach candidate [dict get $bins "[expr {$bx + $i}],[expr {$by + $j}]"] {
          if {[dict get $room $candidate] < $width} continue
          lassign [lindex $gaps $candidate] gy x0 x1
          set distance [expr {abs(max($x0, min($cx, $x1)) - $cx) + abs($gy + $row_height / 2 - $cy)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no room for $name"
  }
  dict set room $best [expr {[dict get $room $best] - $width}]
  dict set used $best 1
}
set fill_removed 0
foreach gap [dict keys $used] {
  foreach inst [lindex $gaps $gap 3] {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "Fill removed: $fill_removed cells in [dict size $used] gaps"

# legalization with every existing cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [plain_name [$inst getName]]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}

set largest 0
set largest_name ""
dict for {name inst} $new_cells {
  lassign [dict get $start $name] x y
  lassign [$inst getLocation] nx ny
  set moved [expr {abs($nx - $x) + abs($ny - $y)}]
  if {$moved > $largest} {
    set largest $moved
    set largest_name $name
  }
}
set largest_um [expr {double($largest) / $units}]
puts [format "Largest move of a new cell from its start point: %.2f um (%s)" $largest_um $largest_name]

filler_placement -prefix ECO_FILL_ $fill_masters
set fill_after 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    incr fill_after
  }
}
set fill_added [expr {$fill_after - ($fill_before - $fill_removed)}]
puts "Fill added: $fill_added"
check_placement -verbose

# Scan enable from the release's own tree: the SE net of the nearest scan flop
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend scan_flops [list $inst {*}[centre $inst]]
  }
}
foreach iterm $scan_enable_pins {
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_distance 0
  foreach flop $scan_flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $flop 0]
      set best_distance $distance
    }
  }
  attach $iterm [[$best findITerm SE] getNet]
}

# scan chains
# The release's chains are read from the database and must match its list.
# Hold buffers can sit on a link, so a link is followed back from SI.
proc link_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return [list $net $driver]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc chain_check {k cells} {
  set block $::block
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set previous ""
  foreach name $cells {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "ECO: chain $k lists $name, which is not in the database"
    }
    lassign [link_source [$inst findITerm SI]] net driver
    if {$previous eq ""} {
      if {[lsearch -exact [$net getBTerms] $in_port] < 0} {
        error "ECO: chain $k does not start at scan_in\[$k\]"
      }
    } elseif {$driver eq "" || [$driver getInst] ne $previous || [[$driver getMTerm] getName] ne "QN"} {
      error "ECO: chain $k does not link [plain_name [$previous getName]] to $name"
    }
    set previous $inst
  }
  set out_buffer [net_driver [$out_port getNet]]
  lassign [link_source [[$out_buffer getInst] findITerm A]] net driver
  if {$driver eq "" || [$driver getInst] ne $previous} {
    error "ECO: chain $k does not end at scan_out\[$k\]"
  }
}

set channel [open $::env(ECO_START_CHAINS)]
set listing [read $channel]
close $channel
if {![regexp {"shift_period_ns":\s*(\d+)} $listing -> shift_period]} {
  error "ECO: no shift period in $::env(ECO_START_CHAINS)"
}
set chains [dict create]
foreach part [lrange [split [string map {"\{\"chain\":" \x01} $listing] \x01] 1 end] {
  if {![regexp {^\s*(\d+), "clock": "(\w+)", "scan_in": "scan_in\[\d+\]", "scan_out": "scan_out\[\d+\]", "length": (\d+),\s*"cells": \[(.*)$} \
      $part -> k clock length cells]} {
    error "ECO: unreadable chain in $::env(ECO_START_CHAINS)"
  }
  set names [lmap name [regexp -all -inline {"[^"]*"} $cells] {string range $name 1 end-1}]
  if {[llength $names] != $length} {
    error "ECO: chain $k lists [llength $names] cells for a length of $length"
  }
  chain_check $k $names
  dict set chains $k [list $clock $names]
}
if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7 8}} {
  error "ECO: $::env(ECO_START_CHAINS) does not hold chains 0 to 8"
}
set lengths_before [dict create]
dict for {k chain} $chains {
  dict set lengths_before $k [llength [lindex $chain 1]]
}

# A short path through a group of flops, from the one farthest from its centre
proc short_path {flops} {
  set sum_x 0.0
  set sum_y 0.0
  set points {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend points [list $flop $x $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mx [expr {$sum_x / [llength $flops]}]
  set my [expr {$sum_y / [llength $flops]}]
  set far 0
  set far_distance -1
  set index 0
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $mx) + abs([lindex $point 2] - $my)}]
    if {$distance > $far_distance} {
      set far $index
      set far_distance $distance
    }
    incr index
  }
  set path [list [lindex $points $far]]
  set points [lreplace $points $far $far]
  while {[llength $points] > 0} {
    lassign [lindex $path end] - x y
    set best 0
    set best_distance ""
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend path [lindex $points $best]
    set points [lreplace $points $best $best]
  }
  return [lmap point $path {lindex $point 0}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# new flops by clock: the clk group runs through the gated flops as well
set groups [dict create clk {} clk_reg {}]
foreach sink $clock_sinks {
  lassign $sink clock net pin
  set inst [$block findInst [db_name [string range $pin 0 end-4]]]
  if {[lsearch -exact $new_flops $inst] < 0} continue
  dict lappend groups $clock $inst
}
if {[llength [dict get $groups clk]] + [llength [dict get $groups clk_reg]] != [llength $new_flops]} {
  error "ECO: a new flop is on neither clock"
}

# each group goes in as one run between two neighbouring cells of a chain
dict for {clock flops} $groups {
  if {[llength $flops] == 0} continue
  set path [short_path $flops]
  set best ""
  dict for {k chain} $chains {
    if {[lindex $chain 0] ne $clock} continue
    set names [lindex $chain 1]
    for {set i 0} {$i < [llength $names] - 1} {incr i} {
      set a [$block findInst [db_name [lindex $names $i]]]
      set b [$block findInst [db_name [lindex $names [expr {$i + 1}]]]]
      foreach order [list $path [lreverse $path]] {
        set cost [expr {[distance $a [lindex $order 0]] + [distance [lindex $order end] $b]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $k $i $order]
        }
      }
    }
  }
  lassign $best cost k i order
  set names [lindex [dict get $chains $k] 1]
  set after [$block findInst [db_name [lindex $names [expr {$i + 1}]]]]
  set si [$after findITerm SI]
  set shift [$si getNet]
  detach $si
  foreach flop $order {
    attach [$flop findITerm SI] $shift
    set shift [[$flop findITerm QN] getNet]
    if {$shift eq "NULL"} {
      set shift [new_net "eco_[regsub -all {[^A-Za-z0-9]+} [plain_name [$flop getName]] _]_scan"]
      attach [$flop findITerm QN] $shift
    }
  }
  attach $si $shift
  set inserted [lmap flop $order {plain_name [$flop getName]}]
  dict set chains $k [list $clock [concat [lrange $names 0 $i] $inserted [lrange $names [expr {$i + 1}] end]]]
  puts [format "Scan: %d new %s flops into chain %d after %s, %.1f um of links" [llength $order] $clock $k \
    [lindex $names $i] [expr {double($cost) / $units}]]
}

# the stitched chains as they now stand, and their list
set membership [dict create]
set entries {}
dict for {k chain} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $chain clock names
  chain_check $k $names
  if {[string match *sync*stage1* [lindex $names end]]} {
    error "ECO: chain $k ends on [lindex $names end]"
  }
  foreach name $names {
    dict incr membership $name
  }
  lappend entries [format {    {"chain": %d, "clock": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d,
     "cells": [%s]}} $k $clock $k $k [llength $names] [join [lmap name $names {string cat \" $name \"}] ", "]]
}
set stream [open $results/scan_chains.json w]
puts $stream "{\n  \"scan_enable\": \"scan_en\",\n  \"shift_period_ns\": $shift_period,\n  \"cell_inverts\": true,\n  \"chains\": \["
puts $stream [join $entries ",\n"]
puts $stream "  \]\n}"
close $stream

# checks
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [plain_name [$inst getName]]
    if {![dict exists $membership $name] || [dict get $membership $name] != 1} {
      error "ECO: scan flop $name is not on exactly one chain"
    }
  }
}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {![$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      error "ECO: $name has no net on [[$iterm getMTerm] getName]"
    }
  }
}

# changed nets lose their wires
global_connect
set changed {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed [plain_name $name]
}
set stream [open $results/eco_changed.txt w]
puts $stream [join $changed \n]
close $stream

set stream [open $results/eco_clock_sinks.txt w]
foreach sink [lsort -index 0 $clock_sinks] {
  puts $stream [join $sink \t]
}
close $stream

write_db $results/eco_patch.odb
write_verilog -remove_cells [concat $fill_masters $::env(TAP_CELL_NAME)] $results/eco_patch.v

# the copied cones against the patched synthesis
puts [exec python3 [file join [file dirname [info script]] eco_cones.py] check \
  $synth $results/eco_patch.v $patch_file {*}$::env(SLOW_LIB_FILES) 2>@1]

# report
set stream [open $reports/eco_patch.rpt w]
puts $stream "Functional ECO of [file normalize $::env(ECO_START)]"
puts $stream "\nChanged endpoints"
dict for {kind names} $endpoint_counts {
  puts $stream [format "  %-22s %5d" $kind [dict size $names]]
}
puts $stream "\nCells added"
dict for {class count} $class_counts {
  puts $stream [format "  %-22s %5d" $class $count]
}
puts $stream "\nCells removed: [llength $removed] (list in eco_removed.txt)"
set removed_masters [dict create]
foreach cell $removed {
  dict incr removed_masters [lindex $cell 1]
}
dict for {master count} $removed_masters {
  puts $stream [format "  %-22s %5d" $master $count]
}
puts $stream "\nFill removed: $fill_removed"
puts $stream "Fill added: $fill_added"
puts $stream [format "Largest move of a new cell from its start point: %.2f um" $largest_um]
puts $stream "\nScan chains"
dict for {k chain} [lsort -stride 2 -integer -index 0 $chains] {
  puts $stream [format "  chain %d on %-8s %5d flops, %d before" $k [lindex $chain 0] \
    [llength [lindex $chain 1]] [dict get $lengths_before $k]]
}
puts $stream "\nChanged nets: [llength $changed] (list in eco_changed.txt), nets removed: $destroyed_nets"
puts $stream "New clock sinks:"
set sink_counts [dict create]
foreach sink $clock_sinks {
  dict incr sink_counts "[lindex $sink 0] on [lindex $sink 1]"
}
dict for {clock count} $sink_counts {
  puts $stream [format "  %-50s %5d" $clock $count]
}
puts $stream "\nRuntime: [expr {[clock seconds] - $started}] s"
close $stream
puts [exec cat $reports/eco_patch.rpt]
