# =============================================================================
# repair_design_mrs_top.tcl : top design repair at global route
# =============================================================================

# repair_design over all of the top's nets ran for more than 25 minutes on
# global-route parasitics, so it runs here on the nets that break a slew or
# capacitance limit, with every other net held by dont_touch. Nets go by
# their database names: the timer names a net after its top-level port
# (rank_wdata[69]) where the database escapes the brackets, and 102 such
# nets were held and left at up to 728 ps (run top-route-5).
proc limit_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    set port [get_ports -quiet $pin_name]
    set net NULL
    if {[llength $pin]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[llength $port]} {
      set net [[sta::sta_to_db_port $port] getNet]
    }
    if {$net eq "NULL"} {
      stop_stage "design repair: no net for the violating pin $pin_name"
    }
    dict set nets [$net getName] 1
  }
  return [dict keys $nets]
}

# The top's long nets gain slew from global route to the routed wires:
# rank_wdata nets to two partitions rose from under the limit to 400 to
# 540 ps, and 159 nets ended within 20 ps of it or over (run top-route-8).
# Repair therefore works to 220 ps here, and the slew limit is restored
# after it.
set_max_transition 220 [current_design]
# scan_mode is held at 0 here, so the timer gives its net no slew, and it
# reached 474 ps at the partitions' pins on the routed wires (run
# top-route-11). It is lifted for this repair, as at the clock-tree stage.
unset_case_analysis [get_ports scan_mode]
set violators [limit_violators]
puts "repair_design: [llength $violators] nets over a slew of 220 ps or a capacitance limit before repair"
if {[llength $violators]} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    if {[$net getName] ni $violators} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin 20 -cap_margin 20
  foreach net $held {
    $net setDoNotTouch 0
  }
  # Buffers that repair drops over a partition must reach rows beside it,
  # up to half a partition away, as in placement (displacements in um).
  # At the default limit four of them found no site (DPL-0036, run
  # top-route-3).
  global_route -start_incremental
  detailed_placement -max_displacement {80 45}
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/global_route_repair_design.rpt
  estimate_parasitics -global_routing
  puts "repair_design: [llength [limit_violators]] nets over a slew of 220 ps or a capacitance limit after repair"
}
set_case_analysis 0 [get_ports scan_mode]
set_max_transition 320 [current_design]
