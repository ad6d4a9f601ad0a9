# =============================================================================
# eco.tcl : timing repair on the routed database
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/route.odb
set block [ord::get_db_block]
read_constraints 1
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Extracted parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# A routed level that meets timing, slew and load is kept as it is
set clean [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0}]
foreach check {max_slew max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  if {[string trim [sta::redirect_string_end]] ne ""} {
    set clean 0
  }
}
if {$clean} {
  puts "eco: no repair needed, routed database kept"
  file copy -force $build/route.odb $build/eco.odb
  exit
}

# Places and pins before the edits
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

# =============================================================================
# Repair
# =============================================================================

remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 90
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 4 -max_buffer_percent 10 -max_utilization 92
set_dont_use [get_lib_cells HB*]
if {[catch {detailed_placement} message]} {
  stop_stage "detailed placement in the ECO: $message"
}

# Wires of every net whose pins changed or whose cells moved go, and the
# router lays them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $places $name] && [dict get $places $name] eq $place} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set now [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
    dict set touched $name $net
  }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

detailed_route \
  -output_drc $build/reports/eco_route_drc.rpt \
  -verbose 1

# Each threshold flavour has its own fillers, whose implant matches the
# cells beside them
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
if {[catch {check_placement -verbose} message]} {
  stop_stage "check_placement: $message"
}

write_db $build/eco.odb
