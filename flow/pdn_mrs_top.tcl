# =============================================================================
# pdn_mrs_top.tcl : top grid, M5 straps and M6/M7 mesh
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5 straps over the top's own region, which the partitions'
# obstructions cut, and the M6/M7 mesh over the whole die
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 rails meet the M5 straps above them
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -halo {0.2 0.2 0.2 0.2}
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions: their M5 supply pins meet the M6 mesh
define_pdn_grid -name rank -macro -cells mrs_rank -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid rank -layers {M5 M6}
pdngen
