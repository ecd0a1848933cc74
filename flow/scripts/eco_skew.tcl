# Molonglo-FPC ECO clock delays: a buffer of its own ahead of each listed clock
# sink, placed on the sink's cell and legalized by the repair round that follows
source [file join [file dirname [info script]] load.tcl]
read_db $results/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set index 0
foreach {sink cell} $::env(ECO_CLOCK_DELAYS) {
  incr index
  set pin [get_pins $sink]
  set owner [$block findInst [get_full_name [$pin instance]]]
  lassign [$owner getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_clock_delay_$index -net_name eco_clock_delay_$index
  puts "ECO: $cell ahead of $sink"
}
write_db $results/$::env(ECO_OUTPUT).odb
