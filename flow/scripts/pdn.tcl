# Molonglo-FPC power grid, M1 to M9, supply pins on M9
source [file join [file dirname [info script]] load.tcl]
read_db $results/floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1 and M2 rails, M5 and M6 straps as in the kit's grid. M6 and M8 both run
# east to west, so sparse M7 straps join them. A pair of M7 straps every
# 20.48 um takes about 8% of the M7 tracks. M8 and M9 carry only supply.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 20.48 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# Vias above M6 keep the deck's cut spacing (V6 and V7 45 nm, V8 57 nm)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM macros
# Their supply pins are M4 stripes across the whole macro. Each macro gets its
# own M5 straps, placed from its edge so that none lands on the signal pins at
# its east or west side, and joined to the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# FIFO banks
# The east banks stand beyond the last M7 pair of the core grid, and the west
# ones between two pairs 20 um apart, so their current ran up to 10 um along M6
# to reach M7. Two M7 pairs over each bank take it straight up to M8 and M9.
define_pdn_grid -name fifo -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid fifo -layer M7 -width 0.544 -spacing 0.48 -pitch 4.096 -offset 0.6
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
add_pdn_connect -grid fifo -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifo -layers {M7 M8} -cut_pitch 0.078

pdngen

# Cells are not placed yet, so only the grid and the macros are judged here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/pdn.odb
