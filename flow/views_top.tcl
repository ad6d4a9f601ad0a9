# =============================================================================
# views_top.tcl : top abstract and timing view of one mode and corner
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

# One corner a session: with several loaded, every view would get the slow
# clock-to-output
set corner $::env(MRS_CORNER)
set mode   $::env(SIGNOFF_MODE)
read_libraries $corner

set views $::env(MRS_VIEW_DIR)
read_db $build/final.odb

# The top's SDC names its input drivers in every mode, and write_timing_model
# would count the clock port's driver into every arc. The command is stubbed
# out while the SDC is read, which leaves the inputs undriven.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_constraints 1
rename set_driving_cell ""
namespace import sta::set_driving_cell

set_propagated_clock [all_clocks]
read_spef $build/final.spef

# A view for each sign-off mode, since each mode's SDC cuts the partitions'
# arcs from the clock pins that their muxes block in that mode
file mkdir $views
write_timing_model -library_name mrs_top_${mode}_$corner -cell_name mrs_top $views/mrs_top_${mode}_$corner.lib

# Every routing layer up to M7 carries the top's wires, so each is blocked
# over the whole outline
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mrs_top.lef
}
