# =============================================================================
# report.tcl : timing of a stage in one mode at the slow corner
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

set stage $::env(MRS_STAGE)
set mode  $::env(SIGNOFF_MODE)
read_libraries
read_db $build/$stage.odb
read_constraints
estimate_parasitics -placement

set report $build/reports/${stage}_$mode.rpt
file mkdir [file dirname $report]
set channel [open $report w]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $channel [format "%-24s %s" stage $stage]
puts $channel [format "%-24s %s" mode $mode]
puts $channel [format "%-24s %d" cells $cells]
puts $channel [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $channel [format "%-24s %.1f" core_area_um2 $core_area]
puts $channel [format "%-24s %.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "%-24s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-24s %.1f" hold_wns_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel

# Ten worst paths: ends, slack and the cells between the registers
set path_ends {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend path_ends [list [$path_end slack] $path_end]
}
set channel [open $report a]
puts $channel [format "\n%-9s %-6s %-60s %s" slack_ps levels startpoint endpoint]
foreach entry [lrange [lsort -real -index 0 $path_ends] 0 9] {
  lassign $entry slack path_end
  set path  [$path_end path]
  set start [[$path start_path] pin]
  set pins  [[$path_end path] pins]
  set pins  [lrange $pins 0 [lsearch -exact $pins $start]]
  set cells [lsort -unique [lmap pin $pins { get_full_name [$pin instance] }]]
  set levels [expr {max(0, [llength $cells] - 2)}]
  puts $channel [format "%-9.1f %-6d %-60s %s" [sta::time_sta_ui $slack] $levels \
    [get_full_name $start] [get_full_name [lindex $pins 0]]]
}
close $channel

# Worst endpoints of every group, then the worst paths in full
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -30 $report]
