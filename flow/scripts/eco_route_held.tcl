# Molonglo-FPC ECO route of the changed nets, every other wire held

set script [info script]

proc held_fail {message} {
  puts "ECO held route FAILED: $message"
  exit 1
}

# Scratch session
# This router routes every net with a guide and also moves neighbouring wires
# and clock trunks, whatever their wire type or dont_touch. We route in a
# session read from DEF, where every other net is special with its own shapes
# as special wires, and copy back only the changed nets' wires. The same on
# the read .odb crashes the router.
if {[info exists ::env(HELD_SCRATCH)]} {
  source $::env(ORFS_VARS)
  set work $::env(HELD_SCRATCH)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $work/held.def
  set block [ord::get_db_block]

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_report_file $work/congestion.rpt -verbose
  # A violation against a held wire cannot be repaired here, so the later
  # iterations of a full route would only add time.
  detailed_route \
    -output_drc $work/drc.rpt \
    -droute_end_iter 30 \
    -verbose 1

  # wires of the changed nets, as encoder calls for the database session
  set channel [open $work/changed.txt]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set out [open $work/wires.tcl w]
  set unrouted 0
  set vias [dict create]
  set decoder [odb::dbWireDecoder]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
        puts $out [list held_unrouted $name]
      }
      continue
    }
    set ops {}
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      set id [$decoder getJunctionId]
      switch -- $opcode \
        $odb::dbWireDecoder_PATH {
          lappend ops [list path $id [[$decoder getLayer] getName] [$decoder getWireType]]
        } \
        $odb::dbWireDecoder_JUNCTION {
          lappend ops [list junction $id [$decoder getJunctionValue] [$decoder getWireType]]
        } \
        $odb::dbWireDecoder_POINT {
          lappend ops [list point $id {*}[$decoder getPoint]]
        } \
        $odb::dbWireDecoder_POINT_EXT {
          lappend ops [list point $id {*}[$decoder getPoint_ext]]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          lappend ops [list tech_via $id [[$decoder getTechVia] getName]]
        } \
        $odb::dbWireDecoder_VIA {
          set via [$decoder getVia]
          dict set vias [$via getName] $via
          lappend ops [list via $id [$via getName]]
        } \
        $odb::dbWireDecoder_RECT {
          # getRect has no Tcl form, so the deltas come from the raw wire
          lappend ops [list rect $id [$wire getData $id] [$wire getData [expr {$id + 1}]] \
            [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
        } \
        $odb::dbWireDecoder_ITERM - \
        $odb::dbWireDecoder_BTERM {
        } \
        $odb::dbWireDecoder_END_DECODE {
          break
        } \
        default {
          puts "ECO held route FAILED: net $name has wire opcode $opcode, which is not copied"
          exit 1
        }
    }
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    puts $out [list held_wire $name $ops $data]
  }
  # vias that the router made, with their boxes
  dict for {name via} $vias {
    set boxes [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    puts $out [list held_via $name $boxes]
  }
  close $out

  set result [open $work/result.txt w]
  puts $result "violations [drt::detailed_route_num_drvs]"
  puts $result "unrouted $unrouted"
  close $result
  exit
}

# Database session
source [file join [file dirname $script] load.tcl]
if {[info exists ::env(NUM_CORES)] && $::env(NUM_CORES) ne ""} {
  set_thread_count $::env(NUM_CORES)
}
set threads [ord::thread_count]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set work $results/${output}_held
file delete -force $work
file mkdir $work
set start [clock milliseconds]
read_db $results/$input.odb
set block [ord::get_db_block]

# changed nets
set channel [open $::env(ECO_CHANGED)]
set changed [dict create]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  set net [$block findNet $name]
  # the patch writes names without the database's escapes
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    held_fail "changed net $name is not in $input.odb"
  }
  set name [$net getName]
  if {[$net isSpecial]} {
    held_fail "changed net $name is a special net"
  }
  dict set changed $name $net
}
close $channel
if {[dict size $changed] == 0} {
  held_fail "no changed nets in $::env(ECO_CHANGED)"
}
set cleared 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO held route: [dict size $changed] changed nets, $cleared of them still had wires"

# the wires of every other net, shape by shape
proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set data {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  dict set held [$net getName] [wire_data $net]
}
puts "ECO held route: [dict size $held] nets held"

# scratch DEF with every other net special, then the route in its own session
# A crash or time-out of the scratch session fails the stage.
set widths {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend widths [$layer getName]=[$layer getWidth]
  }
}

proc scratch_route {folder} {
  global changed script threads widths
  file mkdir $folder
  set file [open $folder/changed.txt w]
  puts $file [join [dict keys $changed] "\n"]
  close $file
  write_def $folder/input.def
  if {[catch {exec python3 [file join [file dirname $script] held_def.py] \
      $folder/input.def $folder/changed.txt $folder/held.def --widths [join $widths ,]} message]} {
    held_fail "held DEF not written: $message"
  }
  puts $message
  set start [clock milliseconds]
  set status [catch {
    exec env HELD_SCRATCH=$folder [info nameofexecutable] -exit -no_init -threads $threads \
      $script > $folder/scratch.log 2>@1
  } message]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "ECO held route: scratch session %.1f s on %d threads, log %s" $seconds $threads $folder/scratch.log]
  set channel [open $folder/scratch.log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\[(ERROR|WARNING) DRT|^\[ERROR|FAILED|Signal 11|Segmentation} $line]} {
      puts "  scratch: $line"
    }
  }
  close $channel
  if {$status != 0 || ![file exists $folder/result.txt]} {
    held_fail "scratch session stopped before its result: [lindex [split $message \n] end]"
  }
  set channel [open $folder/result.txt]
  set result [dict create {*}[read $channel]]
  close $channel
  puts "ECO held route: [dict get $result violations] violations, [dict get $result unrouted] nets unrouted,\
    report $folder/drc.rpt"
  return $result
}

set folder $work/route_1
set result [scratch_route $folder]

# A held wire that the router cannot pass shows as a violation against a held
# net. ECO_HELD_RELEASE=1 lets such nets join the change once, and the route
# runs again, so that they are rerouted as in a full route.
set released {}
if {[dict get $result violations] != 0 && [info exists ::env(ECO_HELD_RELEASE)] && $::env(ECO_HELD_RELEASE) eq "1"} {
  set channel [open $folder/drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {[string match net:* $source]} {
        set name [string range $source 4 end]
        if {[dict exists $held $name] && $name ni $released} {
          lappend released $name
        }
      }
    }
  }
  close $channel
  if {[llength $released] > 0} {
    puts "ECO held route: [llength $released] held nets released into the change: [join $released {, }]"
    foreach name $released {
      set net [$block findNet $name]
      dict set changed $name $net
      dict unset held $name
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set folder $work/route_2
    set result [scratch_route $folder]
  }
}
set violations [dict get $result violations]
if {$violations != 0 || [dict get $result unrouted] != 0} {
  held_fail "router left $violations violations and [dict get $result unrouted] unrouted nets, fall back to a full reroute"
}

# copy the changed nets' wires
# Junction ids of the copy are mapped, not assumed equal to the scratch ones.
set tech [ord::get_db_tech]
proc held_unrouted {name} {
  held_fail "net $name left unrouted"
}
proc held_via {name boxes} {
  if {[$::block findVia $name] ne "NULL"} return
  set via [odb::dbVia_create $::block $name]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    odb::dbBox_create $via [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  }
}
set wires {}
proc held_wire {name ops data} {
  lappend ::wires $name $ops $data
}
source $folder/wires.tcl
set encoder [odb::dbWireEncoder]
set copy_errors 0
foreach {name ops data} $wires {
  set net [dict get $changed $name]
  $encoder begin [odb::dbWire_create $net]
  set ids [dict create]
  foreach op $ops {
    lassign $op kind id a b c
    switch -- $kind {
      path {
        $encoder newPath [$tech findLayer $a] $b
        continue
      }
      junction {
        $encoder newPath [dict get $ids $a] $b
        continue
      }
      point {
        if {$c eq ""} {
          set new [$encoder addPoint $a $b]
        } else {
          set new [$encoder addPoint $a $b $c]
        }
      }
      tech_via {
        set new [$encoder addTechVia [$tech findVia $a]]
      }
      via {
        set new [$encoder addVia [$block findVia $a]]
      }
      rect {
        lassign [lrange $op 2 end] dx0 dy0 dx1 dy1
        set new [$encoder addRect $dx0 $dy0 $dx1 $dy1]
      }
    }
    dict set ids $id $new
  }
  $encoder end
  if {[wire_data $net] ne $data} {
    incr copy_errors
    puts "  net $name: copy differs from the scratch session's wire"
  }
}
puts "ECO held route: [expr {[llength $wires] / 3}] wires copied, $copy_errors differ from the scratch session"
if {$copy_errors > 0} {
  held_fail "$copy_errors wires not copied exactly"
}

# held wires against the input
set moved 0
dict for {name data} $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_data $net] ne $data} {
    incr moved
    if {$moved <= 10} {
      puts "  held net $name changed"
    }
  }
}
puts "ECO held route: $moved of [dict size $held] held nets differ from the input"

# opens: every pin of a changed net joined by its wire
proc shape_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $path_shape]
          set x [$point x]
          set y [$point y]
          set group {}
          foreach box [$via getBoxes] {
            lappend group [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
              [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
          lappend boxes $group
        } else {
          lappend boxes [list [list [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set group {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend group [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins $group
  }
  foreach bterm [$net getBTerms] {
    set group {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend group [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $group
  }
  return [list $pins $boxes]
}
proc find_root {parents i} {
  while {[lindex $parents $i] != $i} {
    set i [lindex $parents $i]
  }
  return $i
}
proc open_pins {net} {
  global x0 y0 x1 y1
  lassign [shape_boxes $net] pins boxes
  foreach group $boxes {
    foreach box $group {
      lassign $box layer u0 v0 u1 v1
      set x0 [expr {min($x0, $u0)}]
      set y0 [expr {min($y0, $v0)}]
      set x1 [expr {max($x1, $u1)}]
      set y1 [expr {max($y1, $v1)}]
    }
  }
  if {[llength $pins] < 2} {
    return 0
  }
  # one group a pin or wire shape, joined where boxes on one layer touch
  set groups [concat $pins $boxes]
  set count [llength $groups]
  set parents {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parents $i
  }
  set flat {}
  for {set i 0} {$i < $count} {incr i} {
    foreach box [lindex $groups $i] {
      lappend flat [list $i {*}$box]
    }
  }
  set flat [lsort -index 1 $flat]
  set size [llength $flat]
  for {set i 0} {$i < $size} {incr i} {
    lassign [lindex $flat $i] g layer x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      lassign [lindex $flat $j] h other u0 v0 u1 v1
      if {$other ne $layer} break
      if {$u0 <= $x1 && $x0 <= $u1 && $v0 <= $y1 && $y0 <= $v1} {
        set a [find_root $parents $g]
        set b [find_root $parents $h]
        if {$a != $b} {
          lset parents $a $b
        }
      }
    }
  }
  set root [find_root $parents 0]
  set open 0
  for {set i 1} {$i < [llength $pins]} {incr i} {
    if {[find_root $parents $i] != $root} {
      incr open
    }
  }
  return $open
}
set opens 0
set x0 1000000000; set y0 1000000000; set x1 -1000000000; set y1 -1000000000
dict for {name net} $changed {
  set open [open_pins $net]
  if {$open > 0} {
    incr opens
    puts "  net $name: $open pins not joined"
  }
}
puts "ECO held route: $opens changed nets with opens"

# checks of the result
check_placement -verbose
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
drt::check_drc -output_file $work/check_drc.rpt \
  -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set channel [open $work/check_drc.rpt]
set drc [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "ECO held route: check_drc finds $drc violations around the changed nets"
set antennas [check_antennas]
puts "ECO held route: $antennas antenna violations"

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "ECO held route: %.1f s in all" $seconds]
if {$moved > 0 || $opens > 0 || $drc > 0 || $antennas > 0} {
  held_fail "$moved held nets moved, $opens opens, $drc DRC and $antennas antenna violations, fall back to a full reroute"
}
write_db $results/$output.odb
puts "ECO held route: $results/$output.odb written"
