# =============================================================================
# views.tcl : partition abstract and timing view of one corner
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top
set corner $::env(MRS_CORNER)
read_libraries $corner
read_db $build/final.odb

# No drivers in the views, or every arc would carry the clock port's driver
set ::env(MRS_VIEWS) 1
read_constraints 1
set_propagated_clock [all_clocks]
read_spef $build/final.spef

file mkdir $rank_views
write_timing_model -library_name mrs_rank_$corner -cell_name mrs_rank $rank_views/mrs_rank_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $rank_views/mrs_rank.lef
}
