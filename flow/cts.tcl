# =============================================================================
# cts.tcl : clock trees, then setup and hold repair
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/place.odb
set block [ord::get_db_block]
read_constraints
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# =============================================================================
# SRAM clock pins off the tree
# =============================================================================

# The tree builder would put the SRAMs on the partitions' macro tree and
# clock them well before the registers that read them. They are taken off
# and hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# =============================================================================
# Clock trees
# =============================================================================

# The clock muxes come from synthesis as AO21x1, which took 107 ps to drive
# the root buffer. They become strong LVT cells.
foreach name {core_clock rd_clock ring_clock} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {x2_ASAP7_75t_L} strong
    set master [[ord::get_db] findMaster $strong]
    if {$master eq "NULL"} {
      stop_stage "no strong version of [[$inst getMaster] getName] for the $name mux"
    }
    $inst swapMaster $master
  }
}

# BUFx12 on M5 wires keeps the insertion delay low. Levels are balanced
# across the write buffer's clock gates, which otherwise left their
# registers 170 ps ahead of the free tree.
repair_clock_inverters
clock_tree_synthesis \
  -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Each SRAM goes onto the nearest leaf net of the tree that its clock pin
# was cut from. The tree builder names leaf nets clknet_leaf_N_ROOT, with
# _regs after the root's name where it split off a macro tree.
foreach entry $sram_pins {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e30
  foreach candidate [$block getNets] {
    set candidate_name [$candidate getName]
    if {![string match "clknet_leaf_*" $candidate_name]} {
      continue
    }
    regsub {^clknet_leaf_[0-9]+_} $candidate_name {} tree_root
    if {$tree_root ne $net_name && $tree_root ne "${net_name}_regs"} {
      continue
    }
    foreach term [$candidate getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      lassign [$term getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    stop_stage "no leaf of $net_name found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
write_db $build/cts_tree.odb
if {[info exists ::env(MRS_TREE_ONLY)]} {
  report_clock_latency -digits 1
  exit
}

# Port budgets again, now from the tree's mean arrival
read_constraints 1
set_propagated_clock [all_clocks]

if {[catch {detailed_placement} message]} {
  stop_stage "detailed placement after the clock tree: $message"
}

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 12 -max_buffer_percent 20 -max_utilization 85
if {[catch {detailed_placement} message]} {
  stop_stage "detailed placement after repair: $message"
}
global_connect
if {[catch {check_placement -verbose} message]} {
  stop_stage "check_placement: $message"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/cts.odb
