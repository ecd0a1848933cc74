# Bad input of the hold-cell report: one hold cell moved onto a flop's clock pin
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}

set clock_pin [$flop findITerm CLK]
set output [$hold findITerm Y]
$clock_pin disconnect
$clock_pin connect [$output getNet]
puts "[$hold getName] now drives [$flop getName]/CLK"
write_db $::env(HOLD_SPOILED)
