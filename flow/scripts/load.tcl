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

# Speed grade
# GRADE_SETTINGS names the grade's own file, which sets entries of ::grade
# and may define grade_step_NAME procedures. The 850 MHz grade has no such
# file and takes every default, so its stages run as in release 1.1.
set ::grade [dict create]
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

proc grade_setting {name default} {
  if {[dict exists $::grade $name]} {
    return [dict get $::grade $name]
  }
  return $default
}

# A grade's own step at a named point of a stage
proc grade_step {name} {
  if {[info procs ::grade_step_$name] ne ""} {
    puts "Grade step $name"
    ::grade_step_$name
  }
}
