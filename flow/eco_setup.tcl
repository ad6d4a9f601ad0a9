# =============================================================================
# eco_setup.tcl : last setup repair by threshold swaps, after the slew ECO
# =============================================================================

# The slew ECO reroutes its nets, and the partition's picker loop then read
# -0.53 ps at SS in sign-off (u_queue.is_wr to u_picker.refab_ok, run
# signoff-rank-15), where the swap ECO before it had left +6.7 ps. Here
# every logic cell on a path within the margin takes the next faster
# flavour, which keeps its outline, pins and wires, as in flow/eco.tcl.

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/eco_slew.odb
set block [ord::get_db_block]
read_constraints 1 {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_slew.spef
  }
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use

proc slack_ps {type} {
  format %.1f [expr {[sta::worst_slack_cmd $type] * 1e12}]
}
puts "eco_setup: before, setup [slack_ps max] ps, hold [slack_ps min] ps"

# Cells, places and connections before the swaps
proc cell_state {inst} {
  set master [$inst getMaster]
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
  list [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}] [$master getWidth] [$master getHeight] [$inst getLocation] $pins
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# The router's incremental mode must be open before a routed cell changes
# its master (flow/eco.tcl)
global_route -start_incremental

# Setup margin of 5 ps, hold kept at 10 ps or more
set margin 5
set hold_guard 10e-12
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $ends]} {
    break
  }
  set swaps {}
  foreach end $ends {
    # The path runs from its endpoint back to its start, so the launching
    # register or port ends its data path before the clock network
    foreach pin [[$end path] pins] {
      if {![$pin is_driver]} {
        continue
      }
      if {[$pin instance] eq "NULL" || [sta::sta_to_db_inst [$pin instance]] eq "NULL"} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
        break
      }
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base flavour]} {
        continue
      }
      set next [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]]
      if {$next ne "NULL"} {
        dict set swaps [$inst getName] [list $inst [$inst getMaster] $next]
      }
    }
  }
  if {![dict size $swaps]} {
    break
  }
  dict for {name swap} $swaps {
    [lindex $swap 0] swapMaster [lindex $swap 2]
  }
  if {[sta::worst_slack_cmd min] < $hold_guard} {
    dict for {name swap} $swaps {
      [lindex $swap 0] swapMaster [lindex $swap 1]
    }
    puts "eco_setup: round $round undone, hold would fall under 10 ps"
    break
  }
  puts "eco_setup: round $round, [llength $ends] endpoints within $margin ps, [dict size $swaps] cells swapped, setup [slack_ps max] ps, hold [slack_ps min] ps"
}

# Every cell keeps its place, outline, pins and nets
set broken {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [cell_state $inst]} {
    lappend broken [$inst getName]
  }
}
if {[llength $broken] || [llength [$block getInsts]] != [dict size $before]} {
  stop_stage "eco_setup: [llength $broken] cells changed more than a flavour: [lrange $broken 0 4]"
}

puts "eco_setup: after, setup [slack_ps max] ps, hold [slack_ps min] ps"
write_db $build/eco_setup.odb
