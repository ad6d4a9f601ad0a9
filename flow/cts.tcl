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

# Each SRAM is clocked through a strong buffer of its own beside its clock
# pins, driven from the nearest net two levels above the register tree's
# leaf buffers. It is then clocked ahead of the registers of its branch,
# which meets most of its 50 ps write hold and gives its read path the
# difference.
proc tree_root {net} {
  regsub {^clknet_(leaf_)?[0-9_]+} [$net getName] {} root
  return $root
}
set parents {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set parent [[[$iterm getInst] findITerm A] getNet]
    foreach upper [$parent getITerms] {
      if {[$upper isOutputSignal] && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
        set grandparent [[[$upper getInst] findITerm A] getNet]
        dict set parents [$grandparent getName] [list $grandparent [tree_root $net]]
      }
    }
  }
}
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set clock_pins {}
  set net_name ""
  foreach entry $sram_pins {
    lassign $entry iterm name
    if {[$iterm getInst] eq $inst} {
      lappend clock_pins $iterm
      set net_name $name
    }
  }
  lassign [[lindex $clock_pins 0] getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e30
  dict for {name entry} $parents {
    lassign $entry parent tree
    if {$tree ne $net_name && $tree ne "${net_name}_regs"} {
      continue
    }
    foreach term [$parent getITerms] {
      if {[$term isOutputSignal]} {
        lassign [$term getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $parent
        }
      }
    }
  }
  if {$best eq ""} {
    stop_stage "no register tree of $net_name found for [$inst getName]"
  }
  foreach iterm $clock_pins {
    $iterm connect $best
  }
  set load_pins [lmap iterm $clock_pins { get_pins "[$inst getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$best getName]] -load_pins $load_pins \
    -location [list [expr {$pin_x / double([$block getDefUnits]) + 1.0}] [expr {$pin_y / double([$block getDefUnits])}]] \
    -buffer_name sram_clock_buffer_$sram_count -net_name sram_clock_$sram_count
  incr sram_count
}
foreach net [$block getNets] {
  if {[string match sram_clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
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
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization [max_utilization 80]
# At the top, hold buffers may be the kit's delay cells, whose delay for
# their area is larger than a buffer's: the DFI read data must wait out the
# partition's read-clock tree. Setup repair never uses them.
if {$level eq "mrs_top"} {
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin 12 -max_buffer_percent 30 -max_utilization [max_utilization 85]
  set_dont_use [get_lib_cells HB*]
} else {
  repair_timing -hold -hold_margin 12 -max_buffer_percent 20 -max_utilization [max_utilization 85]
}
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
