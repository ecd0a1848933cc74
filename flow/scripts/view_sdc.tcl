# Molonglo-FPC view SDCs, the flow's constraints as plain SDC with the reference pins written out
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

set step $::env(VIEW_SDC_STEP)
set results $::env(FLOW_RESULTS)
set work $::env(VIEW_SDC_WORK)
file mkdir $work

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc libraries {corner} {
  switch $corner {
    SS { return $::env(SLOW_LIB_FILES) }
    TT { return [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    FF { return $::env(FAST_LIB_FILES) }
  }
  error "view_sdc: unknown corner $corner"
}

# The SPEF is read with its own divider, as sign-off reads it. With several
# corners it is read for each, because without -corner it reaches the first only.
proc read_parasitics {corners} {
  set spef $::results/final.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {[llength $corners] == 1} {
    read_spef $spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  sta::set_path_divider /
}

# measurement of one mode
# One corner is loaded as sign-off loads it, without corner names. Several
# corners are named, so that the helper ranks every register at all of them.
if {$step eq "measure"} {
  set mode $::env(VIEW_SDC_MODE)
  set corners $::env(VIEW_SDC_CORNERS)
  if {[llength $corners] == 1} {
    foreach file [libraries $corners] {
      read_liberty $file
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [libraries $corner] {
        read_liberty -corner $corner $file
      }
    }
  }
  read_db $results/final.odb
  read_parasitics $corners

  # The flow's SDC is sourced after the helper, with the tree built, as sign-off does
  source $::env(VIEW_SDC_HELPER)
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(VIEW_SDC_SOURCE)]

  # The helper keeps no means, so they are measured again here. Nothing in
  # the SDCs after the at_mean_arrival calls reaches a clock arrival.
  proc corner_name {key} {
    if {[llength $::corners] == 1} {
      return $::corners
    }
    if {$key ni $::corners} {
      error "view_sdc: arrival at unknown corner $key"
    }
    return $key
  }

  set lines [list "session $mode $corners"]
  set picked {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock name
    if {[dict exists $picked $clock]} {
      error "view_sdc: the helper picked two pins for $clock"
    }
    dict set picked $clock $name
  }
  set candidates {}
  foreach file $::env(VIEW_SDC_CANDIDATES) {
    foreach line [split [read_text $file] \n] {
      if {[lindex $line 0] eq "picked"} {
        dict lappend candidates [lindex $line 1] [lindex $line 2]
      }
    }
  }

  foreach clock {clk clk_reg} {
    if {![dict exists $picked $clock]} {
      error "view_sdc: the helper picked no pin for $clock, is the tree built?"
    }
    lassign [::clock_arrival::measure $clock] name pins means
    lappend lines "registers $clock [dict size $pins]"
    dict for {key seconds} $means {
      lappend lines [format "mean %s %s %.4f" $clock [corner_name $key] [sta::time_sta_ui $seconds]]
    }
    lappend lines "picked $clock [dict get $picked $clock]"

    set names [lsort -unique [concat [dict get $picked $clock] \
      [expr {[dict exists $candidates $clock] ? [dict get $candidates $clock] : {}}]]]
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "view_sdc: no pin $name"
      }
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      foreach corner $corners {
        set arrival none
        if {[dict exists $rising $clock]} {
          dict for {key seconds} [dict get $rising $clock] {
            if {[corner_name $key] eq $corner} {
              set arrival [format %.4f [sta::time_sta_ui $seconds]]
            }
          }
        }
        lappend lines "arrival $clock $corner $name $arrival"
      }
    }
  }
  lappend lines end
  write_text $::env(VIEW_SDC_OUT) "[join $lines \n]\n"
  exit
}

if {$step ne "write"} {
  error "view_sdc: unknown step $step"
}

# measured figures
# {clock {mode {corner {mean ps registers n arrival {pin ps}}}}} of the
# one-corner sessions, and the pins that the three-corner sessions picked
set figures {}
set picked {}
foreach file [lsort [glob $work/measure_*.txt]] {
  set lines [split [string trimright [read_text $file] \n] \n]
  if {[lindex $lines end] ne "end" || [lindex $lines 0 0] ne "session"} {
    error "view_sdc: $file is incomplete"
  }
  set mode [lindex $lines 0 1]
  set corners [lrange [lindex $lines 0] 2 end]
  foreach line [lrange $lines 1 end-1] {
    set words [split $line]
    switch [lindex $words 0] {
      registers { dict set counts $mode $corners [lindex $words 1] [lindex $words 2] }
      mean { dict set figures [lindex $words 1] $mode $corners [lindex $words 2] mean [lindex $words 3] }
      picked { dict set picked $mode $corners [lindex $words 1] [lindex $words 2] }
      arrival {
        lassign [lrange $words 1 end] clock corner pin value
        dict set figures $clock $mode $corners $corner arrival $pin $value
      }
      default { error "view_sdc: $file: unparsed line: $line" }
    }
  }
}

set all_corners {SS TT FF}
set modes {func shift}

# reference pins
# Sign-off reads each mode and corner in a session of its own, where the
# helper picks the register nearest that session's mean. No single pin serves
# every corner: in functional mode each corner picks another pin, and in
# shift the clock gates pass no rising edge, so the mean counts the ungated
# registers only and no register lies within 1 ps of it at TT and FF. Each
# mode and corner therefore gets an SDC of its own with the pin that sign-off
# times against, and its header gives that pin's offset from the mean.
set reference {}
set offset_lines {}
set faults {}
foreach mode $modes {
  foreach corner $all_corners {
    foreach clock {clk clk_reg} {
      if {![dict exists $picked $mode $corner $clock]} {
        error "view_sdc: no pick of $clock in $mode at $corner"
      }
      set pin [dict get $picked $mode $corner $clock]
      dict set reference $mode $corner $clock $pin
      set key [list $clock $mode $corner $corner]
      if {![dict exists $figures {*}$key mean] || ![dict exists $figures {*}$key arrival $pin]} {
        error "view_sdc: no figures of $pin for $clock in $mode at $corner"
      }
      set arrival [dict get $figures {*}$key arrival $pin]
      set mean [dict get $figures {*}$key mean]
      if {$arrival eq "none"} {
        lappend faults "$pin sees no rising edge of $clock in $mode at $corner"
        continue
      }
      set offset [format %+.3f [expr {$arrival - $mean}]]
      dict set offset_lines $mode $corner $clock [format "#   %-8s %-6s %-6s %9.3f %8s  %s" \
        $clock $mode $corner $mean $offset $pin]
      puts [format "view_sdc: %-5s %-3s %-7s %5d registers, mean %.3f ps, picked %s at %s ps" $mode $corner $clock \
        [dict get $counts $mode $corner $clock] $mean $pin $offset]
    }
  }
}
if {[llength $faults]} {
  error "view_sdc: [join $faults {; }]"
}

# standard SDC of one mode
# The flow's text is kept line by line. Each variable gives way to the text
# that set it, the helper's words to the written pin, and the tree's
# condition to its body, since the views are those of the final layout.
set commands {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell
  set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_false_path}
set helper_comment {
  "# Port budgets count from the register clock pins in the header, nearest"
  "# the mean clock arrival at the registers"
}

proc reference_words {mode corner clock} {
  set pin [dict get $::reference $mode $corner $clock]
  if {[regexp {[{}\\]} $pin]} {
    error "view_sdc: pin $pin can't be written between braces"
  }
  return "-clock $clock -reference_pin \[get_pins {$pin}\]"
}

set tree_condition "if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{"

proc standard_sdc {mode corner path} {
  set values {}
  set out {}
  set comments {}
  set in_tree 0
  set number 0
  foreach line [split [string trimright [read_text $path] \n] \n] {
    incr number
    set where "[file tail $path]:$number"
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
      lappend comments $line
      continue
    }
    if {[regexp {^source\s} $text]} {
      if {$text ne "source /opt/signoff/sdc.tcl"} {
        error "view_sdc: $where: source of another file"
      }
      while {[llength $comments] && [string index [string trim [lindex $comments end]] 0] eq "#"} {
        set comments [lrange $comments 0 end-1]
      }
      set out [concat $out $comments $::helper_comment]
      set comments {}
      continue
    }
    if {$text eq $::tree_condition} {
      set in_tree 1
      continue
    }
    if {$text eq "\}" && $in_tree} {
      set in_tree 0
      continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
      dict set values $name [list words [reference_words $mode $corner $clock]]
      continue
    }
    if {[regexp {^set\s+(\w+)\s+(\[(get_\w+|all_\w+)\s.*\])$} $text -> name query]} {
      dict set values $name [list objects [expand $query $values $where]]
      continue
    }
    set command [lindex [split $text] 0]
    if {$command ni $::commands} {
      error "view_sdc: $where: '$command' is no command of plain SDC"
    }
    set out [concat $out $comments [list [expand $text $values $where]]]
    set comments {}
  }
  if {$in_tree} {
    error "view_sdc: [file tail $path]: the tree's condition is not closed"
  }
  return [concat $out $comments]
}

# {*}$name gives way to the helper's words, $name to the query that set it
proc expand {text values where} {
  set expanded ""
  set rest $text
  while {[regexp -indices {(\{\*\})?\$(\w+)} $rest whole spread name]} {
    set variable [string range $rest {*}$name]
    if {![dict exists $values $variable]} {
      error "view_sdc: $where: unknown variable $variable"
    }
    lassign [dict get $values $variable] kind value
    if {($kind eq "words") != ([lindex $spread 0] >= 0)} {
      error "view_sdc: $where: \$$variable used as [expr {$kind eq "words" ? "an object" : "words"}]"
    }
    append expanded [string range $rest 0 [lindex $whole 0]-1] $value
    set rest [string range $rest [lindex $whole 1]+1 end]
  }
  return "$expanded$rest"
}

# Every line must be a comment or a plain SDC command, with no variable and
# no path of this machine outside the braces of an object's name
proc plain_faults {lines} {
  set faults {}
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set outside [regsub -all {\{[^{}]*\}} $text {}]
    set command [lindex [split $text] 0]
    if {$command ni [concat $::commands set_units] && $text ne "set sdc_version 2.1"} {
      lappend faults "line $number: $command"
    }
    if {[regexp {\$|\bsource\b|\bproc\b|(^|[\s\[])/[A-Za-z]} $outside]} {
      lappend faults "line $number: $text"
    }
  }
  return $faults
}

set written {}
foreach mode $modes {
  set source_name $::env(VIEW_SDC_SOURCE_$mode)
  set source $::env(VIEW_SDC_ROOT)/$source_name
  foreach corner $all_corners {
    set body [standard_sdc $mode $corner $source]
    set title [lindex $body 0]
    if {![string match "# Molonglo-FPC *" $title]} {
      error "view_sdc: $source does not start with its title line"
    }
    set rows {}
    foreach clock {clk clk_reg} {
      lappend rows [dict get $offset_lines $mode $corner $clock]
    }
    set header [list "$title, $corner corner" \
      "# Generated by flow/scripts/view_sdc.tcl through make view-sdc, run $::env(VIEW_RUN)," \
      "# from $source_name and the final layout. Plain SDC," \
      "# without the sign-off helper." \
      "#" \
      "# The port budgets of each clock count from the arrival at the register" \
      "# clock pin below, the one that sign-off times against in this mode at" \
      "# $corner: the register nearest the mean arrival. Mean and offset of the" \
      "# pin's rising-edge arrival, midway between early and late, in ps:" \
      "#" \
      [format "#   %-8s %-6s %-6s %9s %8s  %s" clock mode corner mean offset pin] \
      {*}$rows \
      "" \
      "set sdc_version 2.1" \
      "set_units -time ps -capacitance fF"]
    set lines [concat $header [lrange $body 1 end]]
    set plain [plain_faults $lines]
    if {[llength $plain]} {
      error "view_sdc: molonglo_${mode}_$corner.sdc is not plain SDC: [join $plain {; }]"
    }
    write_text $::env(VIEW_DIR)/molonglo_${mode}_$corner.sdc "[join $lines \n]\n"
  }
}
