# Molonglo-FPC floorplan: outline, macros, keep-outs, taps and pins
source [file join [file dirname [info script]] load.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $results/1_synth.v
link_design molonglo
read_sdc $::env(FLOW_SDC)

proc on_grid {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Macros of one kind, in the order of their bank index
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# outline
# The outline is frozen for both speed grades, so that either one fits the same
# slot: die 202.176 x 103.680 um, core 197.856 x 99.360 um inside a 2.16 um
# margin. It was worked out for release 1.0 from the synthesized area at 54%,
# twice as wide as tall. Its height is a multiple of 2.16 um, eight rows and
# 45 pitches of the macros' M4 pins, so that macros flush with the north and
# south core edges both have their pins on track, and its width a multiple of
# the 0.432 um site and M5 track grid. The floorplan check holds the
# utilization that this gives within 0.5% of 54%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_height 99.360
set core_width 197.856
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "Floorplan: instances %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $instance_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $instance_area / ($core_width * $core_height)}]]

# staging SRAMs
# A is mirrored with its pins east and B faces it with its pins west. The stager
# sits in the channel between them, and both stand on the south core edge.
set staging_width 16.72
set staging_channel 12.0
# B's left edge is on the 0.432 um grid that the sites and the M5 tracks share.
lassign [macros_of fakeram_256x128] sram_a sram_b
place_macro -macro_name $sram_a -location [list $core_left $core_bottom] -orientation MY -exact
set sram_b_left [on_grid [expr {$core_left + $staging_width + $staging_channel}] 0.432]
place_macro -macro_name $sram_b -location [list $sram_b_left $core_bottom] -orientation R0 -exact

# FIFO banks
# Banks 0 and 2 are mirrored with their pins east, and banks 1 and 3 face them
# with their pins west, flush with the east core edge. The FIFO control sits in
# the channel, and the output register in the gap between north and south.
set bank_width 8.36
set bank_height 33.6
set bank_channel 11.0
lassign [macros_of fakeregfile_128x64] bank0 bank1 bank2 bank3
set outer_left [expr {$core_right - $bank_width}]
set inner_left [expr {$outer_left - $bank_channel - $bank_width}]
set north_bottom [expr {$core_top - $bank_height}]
place_macro -macro_name $bank0 -location [list $inner_left $north_bottom] -orientation MY -exact
place_macro -macro_name $bank1 -location [list $outer_left $north_bottom] -orientation R0 -exact
place_macro -macro_name $bank2 -location [list $inner_left $core_bottom] -orientation MY -exact
place_macro -macro_name $bank3 -location [list $outer_left $core_bottom] -orientation R0 -exact

foreach name [concat [macros_of fakeram_256x128] [macros_of fakeregfile_128x64]] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# keep-outs and taps
# No rows within 1.08 um of a macro, which leaves the router room at the pins.
# Every row piece gets a tap at each end, so short rows beside macros are tapped.
set keep_out 1.08
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

# pins
# A west or east pin that would cross a macro on its way in goes on M6, above
# the macros' M1 to M4, and every other one on M4. North pins are on M5.
proc edge_layer {side y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {[[$block getDieArea] xCenter] / double($dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set low [expr {[$box yMin] / double($dbu) - 1.0}]
    set high [expr {[$box yMax] / double($dbu) + 1.0}]
    set near [expr {$side eq "west" ? $left < $middle : $left > $middle}]
    if {$near && $y >= $low && $y <= $high} {
      return M6
    }
  }
  return M4
}

proc place_side_pins {side x names low high} {
  set pitch [expr {($high - $low) / [llength $names]}]
  set y [expr {$high - $pitch / 2}]
  foreach name $names {
    set layer [edge_layer $side $y]
    if {$layer eq "M4"} {
      set track_y [expr {0.012 + [on_grid [expr {$y - 0.012}] 0.048]}]
      set width 0.024
    } else {
      set track_y [expr {0.016 + [on_grid [expr {$y - 0.016}] 0.064]}]
      set width 0.032
    }
    place_pin -pin_name $name -layer $layer -location [list $x $track_y] -pin_size [list 0.24 $width]
    set y [expr {$y - $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# place_pin takes the centre, so a 0.24 um pin centred 0.12 um in ends on the die edge
# west, the input stream over the whole edge
set west_pins [concat in_valid in_ready in_last [bus in_data 128]]
place_side_pins west 0.12 $west_pins [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# east, the output stream in the gap between the north and south FIFO banks
set east_pins [concat out_valid out_ready out_last [bus out_data 64]]
set gap_low [expr {$core_bottom + $bank_height + $keep_out}]
set gap_high [expr {$north_bottom - $keep_out}]
place_side_pins east [expr {$die_width - 0.12}] $east_pins $gap_low $gap_high

# north, the clk pin at the centre and the rest on either side of it
set north_pitch 0.576
set centre [expr {0.012 + [on_grid [expr {$die_width / 2 - 0.012}] 0.048]}]
set north_y [expr {$die_height - 0.12}]
set north_west_pins [concat [bus reg_wdata 32] [bus reg_addr 2] reg_write reg_req rst_n scan_en [bus scan_in 9]]
set north_east_pins [concat clk_reg rst_reg_n reg_ack [lreverse [bus reg_rdata 32]] [lreverse [bus scan_out 9]]]
place_pin -pin_name clk -layer M5 -location [list $centre $north_y] -pin_size {0.024 0.24}
set x $centre
foreach name $north_west_pins {
  set x [expr {$x - $north_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $north_y] -pin_size {0.024 0.24}
}
set x $centre
foreach name $north_east_pins {
  set x [expr {$x + $north_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $north_y] -pin_size {0.024 0.24}
}

write_db $results/floorplan.odb
