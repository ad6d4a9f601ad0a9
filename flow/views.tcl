# =============================================================================
# views.tcl : partition abstract and timing view of one corner
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top
set corner $::env(MRS_CORNER)
read_libraries $corner
read_db $build/place.odb

# No drivers in the views, or every arc would carry the clock port's driver
set ::env(MRS_VIEWS) 1
read_constraints
estimate_parasitics -placement

file mkdir $rank_views
set view $rank_views/mrs_rank_$corner.lib
write_timing_model -library_name mrs_rank_$corner -cell_name mrs_rank $view

# The placed partition has no clock tree yet, and the model's clock tree
# paths (up to 13 ns on the unbuffered clock nets) would be taken as its
# insertion delay at the top. They are set to zero, so the top sees ideal
# clocks inside the partition, as the partition's own timing does. Without
# the groups the top would find no register behind the clock pins.
set channel [open $view]
set lines [split [read $channel] \n]
close $channel
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {[regexp {clock_tree_path} [join $group]]} {
        set group [lmap text $group { regsub {values\("[^"]*"\)} $text {values("0.0")} }]
      }
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set channel [open $view w]
puts -nonewline $channel [join $kept \n]
close $channel

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $rank_views/mrs_rank.lef
}
