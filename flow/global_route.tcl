# =============================================================================
# global_route.tcl : global routing, repair on routed parasitics
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/cts.odb
set block [ord::get_db_block]
read_constraints 1
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Layer adjustments. At 0.5 on M2 and M3 and 0.3 above, the partition
# kept 190 overflows after 30 iterations with M5 a fifth used, and 53 at
# 0.4 and 0.25. Hot spots that remain are left to the detailed router.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.2

file mkdir $build/reports
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/reports/global_route_congestion.rpt
report_wire_length -global_route -summary

# =============================================================================
# Repair
# =============================================================================

# At the top, repair_design on global-route parasitics ran for more than
# 25 minutes over 26,000 nets; the top keeps the clock-tree stage's repair
estimate_parasitics -global_routing
if {$level eq "mrs_rank"} {
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/global_route_repair_design.rpt
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 85
if {$level eq "mrs_top"} {
  unset_dont_use [get_lib_cells HB*]
}
repair_timing -hold -hold_margin 8 -max_buffer_percent 20 -max_utilization 88
set_dont_use [get_lib_cells HB*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/global_route_repair_timing.rpt

global_connect
if {[catch {check_placement -verbose} message]} {
  stop_stage "check_placement: $message"
}

# ASAP7's technology file has no antenna rules, so this finds nothing; it
# stays in for the record
check_antennas -report_file $build/reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1

write_guides $build/route.guide
write_db $build/global_route.odb
