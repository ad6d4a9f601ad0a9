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
# M5 pairs sit half a pitch west of the partitions' west faces, since the
# via stacks under a pair block M4 there, and one more pair feeds the east
# strip, which the pitch misses
set stack_x0 [lindex [dict get $rank_boxes 0] 0]
set stack_x1 [lindex [dict get $rank_boxes 0] 2]
set m5_offset [expr {fmod($stack_x0 - $core_x0 - 2.7 - 0.156, 5.4)}]
set east_offset [expr {($stack_x1 + $die_width - $margin) / 2 - $core_x0 - 0.156}]
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset $m5_offset
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset $east_offset -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 straps at a fifth of the core pitch over each macro, so that
# every one of its M4 rails takes seven or eight vias. At the core pitch the
# SRAM column drew 3 mW a macro through one or two vias a rail and dropped
# 2.55% (run signoff-top-1).
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partitions: their M5 supply pins meet the M6 mesh
define_pdn_grid -name rank -macro -cells mrs_rank -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid rank -layers {M5 M6}
pdngen
