# =============================================================================
# handoff_sdc.tcl : constraints of one mode, resolved on the final layout
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

# Every corner at once, so that each port budget names the register nearest
# the clock's mean arrival at all three
set mode $::env(SIGNOFF_MODE)
set sdc  $::env(MRS_HANDOFF_SDC)
read_libraries {slow fast typical}
read_db $build/final.odb
read_spef $build/final.spef

# write_sdc keeps the clock and reference pin that at_mean_arrival returned
# for each port budget, so the written file needs neither the sign-off's
# procedures nor SIGNOFF_MODE
read_constraints 1
set_propagated_clock [all_clocks]
file mkdir [file dirname $sdc]
write_sdc -no_timestamp $sdc.body

# File header
set body [open $sdc.body]
set text [read $body]
close $body
file delete $sdc.body
set channel [open $sdc w]
puts $channel "# $level, $mode mode, from constraints/$level.sdc on the final layout"
puts $channel "# Written by flow/handoff_sdc.tcl"
puts -nonewline $channel $text
close $channel
