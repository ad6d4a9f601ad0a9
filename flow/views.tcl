# =============================================================================
# views.tcl : partition abstract and timing view of one corner
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top
set corner $::env(MRS_CORNER)
read_libraries $corner

# The top is implemented on views of the partition after its clock tree,
# with estimated wires, and signed off on views of the routed partition
set stage $::env(MRS_VIEW_STAGE)
set views $::env(MRS_VIEW_DIR)
read_db $build/$stage.odb

# No drivers in the views, or every arc would carry the clock port's driver
set ::env(MRS_VIEWS) 1
if {$stage eq "final"} {
  read_constraints 1 {read_spef $build/final.spef}
} else {
  read_constraints 1 {estimate_parasitics -placement}
}
set_propagated_clock [all_clocks]

file mkdir $views
write_timing_model -library_name mrs_rank_$corner -cell_name mrs_rank $views/mrs_rank_$corner.lib

# M1 to M5 are wholly blocked at either stage, since the supply vias
# already occupy M3 and M4 before routing
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mrs_rank.lef
}
