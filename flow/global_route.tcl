# =============================================================================
# global_route.tcl : global routing, repair on routed parasitics
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/cts.odb
set block [ord::get_db_block]
read_constraints 1 {estimate_parasitics -placement}
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Layer adjustments. At 0.5 on M2 and M3 and 0.3 above, the partition
# kept 190 overflows after 30 iterations with M5 a fifth used, and 53 at
# 0.4 and 0.25. Hot spots that remain are left to the detailed router.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.2

# =============================================================================
# Scan port buffers
# =============================================================================

# The chains are stitched after the port buffers are placed, so a scan port
# whose net had no load or driver then is joined straight to a scan cell.
# Each such port gets its buffer here, beside the port, before routing.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) / double([$block getDbUnitsPerMicron])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) / double([$block getDbUnitsPerMicron])}]
  set name [regsub -all {[][]} [$bterm getName] _]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name scan_port_buffer_$name -net_name scan_port_net_$name
  incr port_buffers
}
puts "global_route: $port_buffers scan ports buffered"
if {$port_buffers} {
  if {[catch {detailed_placement} message]} {
    stop_stage "detailed placement after the scan port buffers: $message"
  }
}

file mkdir $build/reports
if {$level eq "mrs_top"} {
  source $root/flow/first_routes.tcl
  set first_session [start_first_routes $block]
}
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/reports/global_route_congestion.rpt
if {$level eq "mrs_top"} {
  merge_first_routes $first_session $block
}
report_wire_length -global_route -summary

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -global_routing
source $root/flow/repair_design_$level.tcl

proc slack_ps {type} {
  format %.1f [expr {[sta::worst_slack_cmd $type] * 1e12}]
}

# The database before timing repair, for diagnosis if repair fails
write_db $build/global_route_unrepaired.odb

# Setup fell by 25 ps in the partition from global route to the routed
# wires (run rank-route-2), so repair keeps a margin of 30 ps
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization [max_utilization 85]
if {$level eq "mrs_top"} {
  unset_dont_use [get_lib_cells HB*]
}
# Hold margin of 15 ps: a scan input missed hold by 11 ps at sign-off with
# a margin of 8 (run signoff-rank-1). The top keeps 6 ps, since its early
# host inputs sit within 5 to 15 ps of hold, and its hold ECO after
# routing times each mode and corner as sign-off does.
set hold_margin [dict get {mrs_rank 15 mrs_top 6} $level]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -max_utilization [max_utilization 88]

# Reports in the flow's mode, before the shift session below changes the
# constraints for good: its port budgets and lifted reset exceptions can't
# be taken back in OpenSTA. The shift repair's buffers are placed after
# these figures.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1

# =============================================================================
# Shift-mode hold
# =============================================================================

# The flow's constraints keep the functional clocks at the clock muxes. In
# shift, scan_clk reaches the core_clk, rd_clk and ring_clk trees through
# their muxes, so the D inputs between the trees, asynchronous in func,
# become hold paths across two trees (-58.8 ps at sign-off, run
# signoff-rank-1). Here the session sets scan_mode to 1, as the shift mode
# does, so that scan_clk reaches every register, and repairs hold. scan_en
# stays free, so that clock gates stay timed. The functional clocks keep
# their port delays but reach no register, and their paths to and from
# scan_clk are cut. (Deleting the clocks instead crashed the timer on the
# port delays' reference pins.) Later stages read the constraints again.
puts "global_route: func  [slack_ps max] ps setup, [slack_ps min] ps hold"
set functional_clocks [all_clocks]
if {[llength [get_clocks -quiet scan_clk]] == 0} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 25 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
} else {
  set functional_clocks [lsearch -all -inline -not -exact [lmap clock $functional_clocks { get_name $clock }] scan_clk]
  set functional_clocks [get_clocks $functional_clocks]
}
set_propagated_clock [get_clocks scan_clk]
set_false_path -from $functional_clocks -to [get_clocks scan_clk]
set_false_path -from [get_clocks scan_clk] -to $functional_clocks
# A partition's view relates its chains to the clock pins of their
# functional domains as well as to scan_clk, and in shift its muxes pass
# scan_clk alone. As in the shift mode's constraints, the arcs from the
# functional clock pins give way to those from scan_clk, so that the repair
# sees the chains on scan_clk's path through the top.
if {[llength [get_cells -quiet -filter "ref_name == mrs_rank" *]]} {
  set partitions [get_cells -filter "ref_name == mrs_rank" *]
  unset_disable_timing -from scan_clk $partitions
  set_disable_timing -from core_clk $partitions
  set_disable_timing -from rd_clk   $partitions
  set_disable_timing -from ring_clk $partitions
}
set_case_analysis 1 [get_ports scan_mode]
# The shift mode's port budgets: every data port counts from scan_clk's
# mean arrival at the registers, with no delay at hold, as in the shift
# mode's constraints, and the resets lose the func mode's bound and hold
# cut, which the shift mode doesn't have. Without them the repair saw no
# port path in shift, and the top's first routed database missed hold in
# shift by 68.8 ps at its reset synchronizer's input and by up to 41.2 ps
# at the first partition's scan inputs (run top-route-1).
set scan_budget [at_mean_arrival scan_clk]
set shift_inputs {}
foreach port [all_inputs] {
  if {![string match *clk* [get_name $port]] && [get_name $port] ni {scan_mode scan_en}} {
    lappend shift_inputs $port
  }
}
set_input_delay  {*}$scan_budget -max 5000 -add_delay $shift_inputs
set_input_delay  {*}$scan_budget -min 0    -add_delay $shift_inputs
set_output_delay {*}$scan_budget -max 5000 -add_delay [all_outputs]
set_output_delay {*}$scan_budget -min 0    -add_delay [all_outputs]
set reset_ports [get_ports -quiet *rst*]
if {[llength $reset_ports]} {
  unset_path_exceptions -from $reset_ports
}
estimate_parasitics -global_routing
puts "global_route: shift [slack_ps max] ps setup, [slack_ps min] ps hold before repair"
report_checks -path_delay min -group_path_count 5 -format end -digits 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -max_utilization [max_utilization 88]
puts "global_route: shift [slack_ps max] ps setup, [slack_ps min] ps hold after repair"
set_case_analysis 0 [get_ports scan_mode]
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

write_guides $build/route.guide
write_db $build/global_route.odb
