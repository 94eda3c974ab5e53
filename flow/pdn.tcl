# Power grid: rails, M5/M6 straps with macro grids, M7 to M9 mesh

source [file dirname [info script]]/setup.tcl
load_checkpoint 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M5 and M6 straps repeat every 5.4 um (twenty rows), which leaves most
# of their tracks to the crossbar wires that cross the banks.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 20.0 -offset 10.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.5

# M8 and M9 carry no signals, so they take a 10 um pitch: at 20 um the
# static drop was 5.5%, at 10 um 2.2%. M6 and M8 run the same way, so sparse
# M7 straps join them. The default
# via arrays break the cut spacing on V6 and V8, so those get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Banks and tables carry their supply on M4 stripes. M5 straps over each
# macro reach those stripes and the M6 straps of the core grid. The halo is
# kept below the rows' 2 um, because with equal halos the first rail beside
# a macro met no strap.
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram_256x128} \
  -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 2_pdn
