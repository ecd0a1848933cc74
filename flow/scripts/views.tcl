# Molonglo-FPC hand-off views: abstract LEF and the timing model of one corner
# Each corner is written in a session of its own, because with both corners
# loaded the fast model takes the slow corner's clock-to-output delays.
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

set corner $::env(VIEW_CORNER)
set results $::env(FLOW_RESULTS)
if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach file $libraries {
  read_liberty $file
}

read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $results/final.spef

# The SDC's driving cell would be counted into every arc of the model, so the
# inputs are taken as ideal here and the chip's own drivers are timed at the top.
set_drive 0 [all_inputs]

write_timing_model -library_name molonglo_$corner $::env(VIEW_DIR)/molonglo_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/molonglo.lef
}
