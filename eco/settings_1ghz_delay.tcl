# Molonglo-FPC release 1.4 ECO of the 1 GHz grade: the repair round after the
# clock delay, read by flow/scripts/load.tcl through GRADE_SETTINGS
source [file join [file dirname [info script]] settings_1ghz.tcl]

# Sign-off read setup 3.5 ps below the repair's own extraction in run r32's
# first build (+18.9 against +22.4 ps), so this round repairs to a wider margin.
dict set ::grade eco_setup_margin 30
