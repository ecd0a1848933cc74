# Molonglo-FPC release 1.3 ECO of the 850 MHz grade: repair targets, read by
# flow/scripts/load.tcl through GRADE_SETTINGS

# Setup below the ECO's target of +25 ps at SS is repaired, to that margin
dict set ::grade eco_setup_target 25.0
dict set ::grade eco_setup_margin 25
