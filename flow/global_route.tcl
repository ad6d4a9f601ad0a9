# =============================================================================
# global_route.tcl : global routing of a placed level for congestion
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/place.odb
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Layer adjustments
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-$top_layer 0.3

# Before the clock tree, the clock and scan enable nets reach thousands of
# pins; they are left out, since the tree will replace them
file mkdir $build/reports
global_route -congestion_iterations 8 -allow_congestion -skip_large_fanout_nets 500 -verbose \
  -congestion_report_file $build/reports/global_route_congestion.rpt
report_wire_length -global_route -summary

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1

write_db $build/global_route.odb
