# =============================================================================
# detail_route.tcl : detailed routing and filler cells
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/global_route.odb
set block [ord::get_db_block]
read_constraints 1
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
read_guides $build/route.guide

file mkdir $build/reports
# The top's route is bounded in iterations: its tail ran at 10 to 17
# minutes an iteration (run top-groute-3), and a route that has not ended
# there is reported with its violations rather than left running; twenty
# iterations end the partition's route with room to spare (eight in run
# rank-route-3)
set end_iter {}
if {$level eq "mrs_top"} {
  set end_iter [list -droute_end_iter 20]
}
detailed_route {*}$end_iter \
  -output_drc $build/reports/detail_route_drc.rpt \
  -output_maze $build/reports/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# The routed database is saved before fill, so that a failure there costs
# no routing
write_db $build/route_unfilled.odb

# Filler cells, no decaps: those added after routing can break spacing
# Each threshold flavour has its own fillers, whose implant matches the
# cells beside them
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
if {[catch {check_placement -verbose} message]} {
  stop_stage "check_placement: $message"
}

write_db $build/route.odb
