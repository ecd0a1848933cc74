# Molonglo-FPC clock insertion delay of clk and clk_reg at one corner
# Each corner is read in a session of its own, because the two corners'
# libraries mix when both are loaded.
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

set corner $::env(INSERTION_CORNER)
switch -- $corner {
  SS { set libraries $::env(SLOW_LIB_FILES) }
  TT { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  FF { set libraries $::env(FAST_LIB_FILES) }
  default { error "corner '$corner' is none of SS, TT and FF" }
}
foreach file $libraries {
  read_liberty $file
}

read_db $::env(INSERTION_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# A database before routing, such as the clock-tree stage's, is read with the
# flow's placement estimates (INSERTION_SPEF=placement), clock wires on M5
# as the tree builder sees them
if {$::env(INSERTION_SPEF) eq "placement"} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  read_spef $::env(INSERTION_SPEF)
  set parasitics [file tail $::env(INSERTION_SPEF)]
}

# A SPEF of another database leaves most nets without parasitics and gives
# short trees. The final run's own leaves about 1% (dummy loads, unused ports).
if {$parasitics ne "placement estimates"} {
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitic annotation not reported"
}
if {$unannotated > 0.1 * [llength [$block getNets]]} {
  error "$unannotated nets without parasitics, is the SPEF that of this database?"
}
}

# clocks and their ports
set clocks {clk clk_reg}
set port_of {}
foreach clock $clocks {
  set found [get_clocks -quiet $clock]
  if {$found eq ""} {
    error "the constraints define no clock $clock"
  }
  if {![get_property $found is_propagated]} {
    error "$clock is not propagated"
  }
  set sources [get_property $found sources]
  if {[llength $sources] != 1} {
    error "$clock has [llength $sources] sources, one port expected"
  }
  dict set port_of $clock [get_full_name $sources]
}

# Arrival of the rising edge midway between early and late, which takes the
# SDC's on-chip variation derate back out
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no clock arrival at [get_full_name $pin]: '$early' '$late'"
    }
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

# source latency
# The arrival at the port is the SDC's source latency, if it sets one, and is
# taken off every sink so that the table holds the tree alone.
set source_rows {}
set source_of {}
foreach clock $clocks {
  set port [dict get $port_of $clock]
  lassign [arrival [sta::get_port_pin [get_ports $port]]] early late middle
  dict set source_of $clock $middle
  lappend source_rows [format "%-6s  %-8s %-8s %8.1f %8.1f" $corner $clock $port $early $late]
}

# Port behind a clock pin, and whether an ICG lies on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  set kind flop
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return [list undriven ""]
    }
    set input [$driver findITerm CLK]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set kind gated
    } else {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock path of [[$iterm getInst] getName] passes [[$driver getMaster] getName] [$driver getName]"
    }
    set net [$input getNet]
  }
  return [list $kind [[lindex [$net getBTerms] 0] getName]]
}

# clock pins of flops and SRAMs
# Names are kept as the timer prints them, without the database's escapes.
set clock_of_port {}
dict for {clock port} $port_of {
  dict set clock_of_port $port $clock
}
set sinks {}
set unclocked {}
set register_pins {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set pins {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
        lappend pins $iterm
      }
    }
  } elseif {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    lappend pins [$inst findITerm CLK]
    incr flop_count
  }
  foreach iterm $pins {
    lassign [clock_source $iterm] kind port
    if {![dict exists $clock_of_port $port]} {
      dict lappend unclocked $port "$name/[[$iterm getMTerm] getName]"
      continue
    }
    set clock [dict get $clock_of_port $port]
    if {[$master isBlock]} {
      set kind sram
    }
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    set timed [lmap found [get_property $pin clocks] {get_name $found}]
    if {$timed ne $clock} {
      error "[get_full_name $pin] is timed on '$timed', its tree starts at $port"
    }
    set insertion [expr {[lindex [arrival $pin] 2] - [dict get $source_of $clock]}]
    dict lappend sinks "$clock $kind" $insertion
    if {$kind ne "sram"} {
      dict set register_pins $name [list $clock $insertion]
    }
  }
}

# Every flop the timer knows must have been found by name
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set timer_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macro_masters} {
    incr timer_flops
  }
}
if {$timer_flops != $flop_count} {
  error "the timer has $timer_flops flops, the database $flop_count"
}

proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%8.1f %8.1f %8.1f" [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set sink_rows {}
foreach clock $clocks {
  set total 0
  foreach kind {flop gated sram} {
    if {![dict exists $sinks "$clock $kind"]} continue
    set values [dict get $sinks "$clock $kind"]
    incr total [llength $values]
    lappend sink_rows [format "%-6s  %-8s %-8s %7d %s" $corner $clock $kind [llength $values] [spread $values]]
  }
  if {$total == 0} {
    error "$clock reaches no flop or SRAM clock pin"
  }
}
dict for {port pins} $unclocked {
  error "[llength $pins] clock pins are clocked from '$port', which starts no clock, such as [lindex $pins 0]"
}

# port registers
# Registers whose D pin is in the fanout of an interface's inputs, and those
# whose clock pin is in the fanin of its outputs. Clock gates and SRAMs on
# these paths are counted and left out.
set interface_rows {}
set left_out {}
set port_registers {}
# The scan ends count among them, since sign-off times scan_in and scan_out in
# the functional mode too; scan_en, held by case analysis there, does not.
foreach interface {in out reg scan} {
  set endpoints {}
  set pattern [expr {$interface eq "scan" ? "scan_in* scan_out*" : "${interface}_*"}]
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {$inputs ne ""} {
    lappend endpoints {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {$outputs ne ""} {
    lappend endpoints {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set registers {}
  foreach pin $endpoints {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $register_pins $name]} {
      lassign [dict get $register_pins $name] clock value
      dict set registers $clock $name $value
    } else {
      dict set left_out $interface $name [get_property [$pin instance] ref_name]
    }
  }
  if {[dict size $registers] == 0} {
    error "no registers found on the ${interface}_* port paths"
  }
  dict for {clock members} $registers {
    dict for {name value} $members {
      dict set port_registers $clock $name $value
    }
  }
  dict for {clock members} $registers {
    lappend interface_rows [format "%-6s  %-8s %-8s %7d %s" $corner $clock $interface \
      [dict size $members] [spread [dict values $members]]]
  }
}

# port registers against the mean arrival of all registers of their clock,
# flops and gated flops, which is where the port budgets count from
set skew_rows {}
foreach clock $clocks {
  if {![dict exists $port_registers $clock]} continue
  set all {}
  dict for {name entry} $register_pins {
    lassign $entry register_clock value
    if {$register_clock eq $clock} {
      lappend all $value
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  set worst 0.0
  set worst_name ""
  dict for {name value} [dict get $port_registers $clock] {
    if {abs($value - $mean) >= abs($worst)} {
      set worst [expr {$value - $mean}]
      set worst_name $name
    }
  }
  lappend skew_rows [format "%-6s  %-8s %-8s %7d %8.1f %8.1f" $corner $clock ports \
    [dict size [dict get $port_registers $clock]] $mean $worst] "  worst: $worst_name"
}

set left_out_lines {}
dict for {interface members} $left_out {
  set cells {}
  foreach cell [dict values $members] {
    dict incr cells $cell
  }
  lappend left_out_lines "  ${interface}_* paths also end at [join [lmap {cell count} $cells {format "%d %s" $count $cell}] {, }], left out"
}

# report
set lines [list "Clock insertion delay at $corner, [file tail $::env(INSERTION_ODB)] with $parasitics" \
  "Arrival of the rising edge in ps, midway between early and late, from the clock port" \
  "" \
  "Source latency at the clock ports, taken off every arrival below" \
  [format "%-6s  %-8s %-8s %8s %8s" Corner Clock Port Early Late] \
  {*}$source_rows \
  "" \
  "Clock port to the clock pins of flops, gated flops and SRAMs" \
  [format "%-6s  %-8s %-8s %7s %8s %8s %8s" Corner Clock Sinks Count Min Mean Max] \
  {*}$sink_rows \
  "" \
  "Clock port to the port registers of each interface (in_*, out_*, reg_*, scan ends)" \
  [format "%-6s  %-8s %-8s %7s %8s %8s %8s" Corner Clock Ports Count Min Mean Max] \
  {*}$interface_rows \
  {*}$left_out_lines \
  "" \
  "Port registers of all interfaces against the mean of all registers of their clock" \
  [format "%-6s  %-8s %-8s %7s %8s %8s" Corner Clock Sinks Count Mean Worst] \
  {*}$skew_rows]
lappend lines ""

set stream [open $::env(INSERTION_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
