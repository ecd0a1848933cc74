# Kit views at the slow and fast corners, read first by every stage
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $reports
