# Molonglo-FPC ECO: the block routed again, when the held-wire route was not clean
source [file join [file dirname [info script]] load.tcl]
read_db $results/eco_clock.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# the release's layers and adjustments
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Every signal wire goes, as in the release's own ECO stage, because this
# router routes each net that has a guide over the wires already there.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

pin_access
global_route -congestion_iterations 30 \
  -congestion_report_file $reports/eco_reroute_congestion.rpt -verbose
check_placement -verbose
detailed_route \
  -output_drc $reports/eco_reroute_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1
check_antennas
write_db $results/eco_route.odb
