# =============================================================================
# eco.tcl : setup and shift-mode hold repair on the routed database by
#           threshold swaps alone
# =============================================================================

# ASAP7's L, R and SL flavours of a cell share its outline and pin shapes
# (their LEFs differ only in the threshold layer's name), so swapping the
# flavour leaves every routed wire valid and needs no routing. The stage
# allows nothing else: a buffer, a resize to another drive or a pin swap
# would need new wires, which the detailed router laid again over the whole
# partition in the first ECO of run rank-route-2 (713,171 violations).
# A second pass repairs hold in the shift mode by swaps to slower flavours.

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
# Two passes, each in its own session: setup in the flow's mode on the
# routed database, then hold in shift (MRS_ECO_MODE=shift, with
# SIGNOFF_MODE=shift for the constraints) on the first pass's result
set eco_mode func
if {[info exists ::env(MRS_ECO_MODE)]} {
  set eco_mode $::env(MRS_ECO_MODE)
}
if {$eco_mode eq "shift"} {
  read_db $build/eco.odb
} else {
  read_db $build/route.odb
}
set block [ord::get_db_block]
# Parasitics of the routed wires, extracted in a session of their own
# (flow/extract.tcl): extraction drops the router's patches from the
# database in memory, and an ECO database written after it lacked six
# wires and vias of the routed one at sign-off.
read_constraints 1 {read_spef $build/route.spef}
if {$eco_mode eq "shift"} {
  # scan_en is left free: held at 1, it holds each clock gate's SE at 1,
  # and OpenSTA then passes no edge through the gate, so the registers
  # behind it went untimed here while sign-off timed them (wdata[113] into
  # a gated write-buffer row, -0.6 ps at FF in run signoff-rank-3)
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Cells and their connections before the swaps
proc cell_key {master} {
  # A master's name without its flavour, and its outline
  list [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}] [$master getWidth] [$master getHeight]
}
set before {}
set flavours {}
foreach inst [$block getInsts] {
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
  dict set before [$inst getName] [list [cell_key [$inst getMaster]] [$inst getLocation] $pins]
  dict set flavours [$inst getName] [[$inst getMaster] getName]
}
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired $net
  }
}

# The router's incremental mode must be open before a cell of a routed
# database changes its master, or the router's callback crashes. The
# resizer's own repair_timing is not used: on this database it removed the
# wires of every net of the cells that it swapped (16 nets left open at
# sign-off), while swapMaster alone keeps them.
global_route -start_incremental

# One step faster (R to L, L to SL) or slower (SL to L, L to R)
proc step_master {name direction} {
  global dont_use
  set order {R L SL}
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return NULL
  }
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  set next ${base}_ASAP7_75t_[lindex $order $index]
  foreach pattern $dont_use {
    if {[string match $pattern $next]} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $next]
}

proc slack_ps {type} {
  format %.1f [expr {[sta::worst_slack_cmd $type] * 1e12}]
}

# Each round takes the paths within the margin, and swaps every logic cell
# that drives a pin of their data path one step: faster for setup, slower
# for hold. Registers, clock cells and ports end the data path. A round
# that brings the other check's worst slack below its guard is undone, and
# the repair ends there. (The timer's per-pin slack_min property crashed
# here, so the other check is judged as a whole.)
proc swap_rounds {check margin guard} {
  if {$check eq "setup"} {
    set path_delay max
    set direction faster
    set other min
  } else {
    set path_delay min
    set direction slower
    set other max
  }
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    set swaps {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {![$pin is_driver]} {
          continue
        }
        # A port has no cell of its own: the data path ends there
        set inst [$pin instance]
        if {$inst eq "NULL"} {
          break
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL"} {
          break
        }
        set master [[$db_inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
          # The launching register: the data path ends here
          break
        }
        if {[dict exists $swaps [$db_inst getName]]} {
          continue
        }
        set next [step_master $master $direction]
        if {$next ne "NULL"} {
          dict set swaps [$db_inst getName] [list $db_inst [$db_inst getMaster] $next]
        }
      }
    }
    if {![dict size $swaps]} {
      break
    }
    dict for {name swap} $swaps {
      lassign $swap db_inst old next
      $db_inst swapMaster $next
    }
    if {[sta::worst_slack_cmd $other] < $guard} {
      dict for {name swap} $swaps {
        lassign $swap db_inst old next
        $db_inst swapMaster $old
      }
      puts "eco: $check round $round undone, its [dict size $swaps] swaps took the other check below its guard"
      break
    }
    puts "eco: $check round $round, [llength $ends] endpoints within $margin ps, [dict size $swaps] cells swapped, worst setup [slack_ps max] ps, hold [slack_ps min] ps"
  }
}

if {$eco_mode eq "shift"} {
  # Hold in shift: the port delays count from scan_clk's mean arrival,
  # which the flow's shift-mode repair at global route did not set (run
  # signoff-rank-2: -0.3 ps at wdata[113] at FF, where this session read
  # +5.6 ps), so the margin is 10 ps
  swap_rounds hold 10 1e-9
} else {
  swap_rounds setup 5 5e-12
}

# The guard below is seen to fail on a copy where one cell is also given
# another drive strength (make eco-fault)
if {[info exists ::env(MRS_ECO_FAULT)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
      $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
      break
    }
  }
}

# Every cell must keep its place, outline, pins and nets
set swapped 0
set broken {}
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
  set now [list [cell_key [$inst getMaster]] [$inst getLocation] $pins]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend broken $name
  } elseif {[dict get $flavours $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    lappend broken "net [$net getName] lost its wire"
  }
}
if {$count != [dict size $before]} {
  lappend broken "cell count $count against [dict size $before]"
}
if {[llength $broken]} {
  stop_stage "eco: [llength $broken] cells or nets changed more than a flavour: [lrange $broken 0 4]"
}

puts "eco: $swapped cells swapped to another threshold flavour, nothing else changed"
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/eco.odb
