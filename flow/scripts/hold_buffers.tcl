# Hold cells of one database, by the class of the sink they delay
set odb_file $::env(HOLD_ODB)
if {![file readable $odb_file]} {
  error "hold-buffers: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "hold-buffers: $odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# The hold repair names every cell it inserts hold<N>
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# class of one load pin that is no hold cell
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro_pin
  }
  switch -glob -- [$master getName] {
    SDF* {
      switch -- $pin {
        SI { return scan_link }
        D { return flop_d }
        SE { return scan_enable }
      }
    }
    DFF* - DLL* - DHL* {
      if {$pin eq "D"} { return flop_d }
    }
    ICG* {
      if {$pin in {ENA SE}} { return clock_gate }
    }
    TAPCELL* - FILLER* - DECAP* - TIE* {}
    default {
      if {[$iterm isInputSignal] && ![$iterm isClocked]} { return logic }
    }
  }
  return ""
}

# Every sink behind a hold cell, through the hold cells that follow it
proc sinks {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      error "hold-buffers: [plain [$current getName]] drives nothing"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      } else {
        error "hold-buffers: [plain [$current getName]] drives port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
        continue
      }
      set class [sink_class $iterm]
      if {$class eq ""} {
        error "hold-buffers: [plain [$current getName]] delays [plain [$load getName]]/[[$iterm getMTerm] getName] ([[$load getMaster] getName]), which has no class"
      }
      lappend found [list $class "[plain [$load getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

# Classes in the order of the report. A cell that delays sinks of several
# classes is counted once, in the first of them, and listed as shared.
set classes {scan_link flop_d scan_enable clock_gate macro_pin port logic}
set counts [dict create]
set areas [dict create]
set masters [dict create]
set shared 0
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set seen {}
  foreach sink [sinks $inst] {
    dict set seen [lindex $sink 0] 1
  }
  if {[dict size $seen] == 0} {
    error "hold-buffers: [plain [$inst getName]] delays no sink"
  }
  foreach class $classes {
    if {[dict exists $seen $class]} break
  }
  if {[dict size $seen] > 1} {
    incr shared
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr counts $class
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
  dict incr masters "$class [$master getName]"
  incr total
  set total_area [expr {$total_area + $area}]
}

# The clock leaf of a flop: the buffer or gate that drives its CLK pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# hold cells on each scan link, from the driver of the SI pin back to the
# flop or port before it, and whether both flops hang on one clock leaf
set links 0
set link_counts [dict create]
set leaf_links [dict create same 0 other 0 port 0]
set leaf_links_held [dict create same 0 other 0 port 0]
set leaf_cells [dict create same 0 other 0 port 0]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    error "hold-buffers: [plain [$inst getName]] has no SI net"
  }
  incr links
  set depth 0
  set net [$si getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_hold $driver]} break
    incr depth
    set net [[$driver findITerm A] getNet]
  }
  dict incr link_counts $depth
  set kind port
  if {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]} {
    set kind [expr {[clock_leaf $driver] eq [clock_leaf $inst] ? "same" : "other"}]
  }
  dict incr leaf_links $kind
  dict incr leaf_cells $kind $depth
  if {$depth > 0} {
    dict incr leaf_links_held $kind
  }
}

# report
puts "Hold cells of [file tail $odb_file]"
puts [format "%-12s %7s %11s  %s" Class Cells "Area (um2)" Masters]
foreach class $classes {
  if {![dict exists $counts $class]} {
    puts [format "%-12s %7d %11.1f  -" $class 0 0.0]
    continue
  }
  set names {}
  foreach key [lsort [dict keys $masters "$class *"]] {
    lappend names "[lindex $key 1] [dict get $masters $key]"
  }
  puts [format "%-12s %7d %11.1f  %s" $class [dict get $counts $class] [dict get $areas $class] [join $names ", "]]
}
puts [format "%-12s %7d %11.1f" total $total $total_area]
puts "Shared by sinks of several classes: $shared"
set histogram {}
foreach depth [lsort -integer [dict keys $link_counts]] {
  lappend histogram "$depth: [dict get $link_counts $depth]"
}
puts "Scan links by hold cells on them ($links links): [join $histogram {, }]"
foreach kind {same other port} label {"from a flop on the same clock leaf" "from a flop on another clock leaf" "from a scan_in port or buffer"} {
  puts [format "Scan links %s: %d, %d with hold cells, %d hold cells" $label \
    [dict get $leaf_links $kind] [dict get $leaf_links_held $kind] [dict get $leaf_cells $kind]]
}
puts [format "Hold total: %d cells, %.3f um2" $total $total_area]
