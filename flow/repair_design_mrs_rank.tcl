# =============================================================================
# repair_design_mrs_rank.tcl : partition design repair at global route
# =============================================================================

# A margin of 10 left one slew 4 ps over the limit after routing (run
# rank-route-2)
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/global_route_repair_design.rpt
