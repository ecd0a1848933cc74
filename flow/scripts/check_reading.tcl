# Molonglo-FPC models of one corner as a chip's timer reads them, in OpenSTA
set out_file $::env(CHECK_OUT)
set work [file dirname $out_file]

read_liberty -max $::env(MODEL_LATE)
read_liberty -min $::env(MODEL_EARLY)

set top [open $work/reading_top.v w]
puts $top "module reading_top (clk, in_valid, in_last, in_ready, out_valid);
  input clk, in_valid, in_last;
  output in_ready, out_valid;
  molonglo block (.clk(clk), .in_valid(in_valid), .in_last(in_last), .in_ready(in_ready), .out_valid(out_valid));
endmodule"
close $top
read_verilog $work/reading_top.v
link_design reading_top

# A point of the tables, so that no lookup error enters
set slew 10
set load 4
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set_input_delay 0 -clock clk [get_ports {in_valid in_last}]
set_output_delay 0 -clock clk [get_ports {in_ready out_valid}]

set out [open $out_file.new w]
puts $out "slew $slew"
puts $out "load $load"

proc arrival {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] != 1} {
    error "check_reading: [llength $paths] paths $args"
  }
  return [format %.4f [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]]
}

foreach edge {rise fall} {
  foreach side {max min} name {late early} {
    puts $out "arc clock_to_output out_valid clk $edge $name\
      [arrival -from [get_clocks clk] -${edge}_to [get_ports out_valid] -path_delay $side]"
    puts $out "arc combinational in_ready in_last $edge $name\
      [arrival -from [get_ports in_last] -${edge}_to [get_ports in_ready] -path_delay $side]"
  }
  set period [get_property [get_clocks clk] period]
  puts $out "arc setup in_valid clk $edge late\
    [format %.4f [expr {$period - [get_property [get_ports in_valid] slack_max_$edge]}]]"
  puts $out "arc hold in_valid clk $edge early [format %.4f [expr {-[get_property [get_ports in_valid] slack_min_$edge]}]]"
}
puts $out "end"
close $out
file rename -force $out_file.new $out_file
