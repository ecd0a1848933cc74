# Molonglo-FPC release 1.3 ECO of the 1 GHz grade: the grade's own settings,
# read by flow/scripts/load.tcl through GRADE_SETTINGS, with the ECO's targets
source [file join [file dirname [info script]] .. flow grades 1ghz.tcl]

# Setup below the ECO's target of +20 ps at SS is repaired, to that margin
dict set ::grade eco_setup_target 20.0
dict set ::grade eco_setup_margin 20
