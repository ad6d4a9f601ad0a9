# =============================================================================
# hold_groups.tcl : hold misses of a database by group of start point
# =============================================================================
#
# Reads the top's database named by HOLD_DB (before hold repair, such as the
# clock-tree stage's cts_tree.odb) with placement parasitics, and counts the
# endpoints whose hold slack is under HOLD_MARGIN_PS, grouped by the port
# group or unit that starts their worst path, with the worst and mean slack
# of each group. It sizes the hold repair that the groups ask for; it is a
# report, not a check, and stops on a database without such endpoints.

source $::env(MRS_ROOT)/flow/common.tcl
read_libraries
read_db $::env(HOLD_DB)
read_constraints 1 {estimate_parasitics -placement}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# find_timing_paths takes the slack bound in the session's unit, ps
set margin $::env(HOLD_MARGIN_PS)
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
if {![llength $paths]} {
  error "hold_groups: no endpoint under $::env(HOLD_MARGIN_PS) ps in $::env(HOLD_DB)"
}
set slacks {}
foreach end $paths {
  # The path's pins run from its endpoint back to its start, the clock
  # network included
  set pins [[$end path] pins]
  set start [get_full_name [lindex $pins end]]
  set endpoint [get_full_name [$end pin]]
  if {[regexp {^(host|loopback_in|dfi|scan_in|ring_in)} $start -> port]} {
    set group "input port $port"
  } elseif {[string match {*u_macro/*} $endpoint]} {
    set group "SRAM pins"
  } else {
    set group "registers of [lindex [split $endpoint ./] 0]"
  }
  dict lappend slacks $group [expr {[$end slack] * 1e12}]
}
puts [format "hold_groups: %d endpoints under %s ps in %s" [llength $paths] $::env(HOLD_MARGIN_PS) $::env(HOLD_DB)]
foreach group [lsort [dict keys $slacks]] {
  set values [dict get $slacks $group]
  puts [format "hold_groups: %-32s %5d endpoints, worst %7.1f ps, mean %7.1f ps" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
