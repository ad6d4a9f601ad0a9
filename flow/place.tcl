# =============================================================================
# place.tcl : global placement, scan chains and timing repair
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/floorplan.odb
set block [ord::get_db_block]
read_constraints
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# =============================================================================
# Global placement
# =============================================================================

# Synthesis buffers go first: the timing-driven placer would otherwise
# remove them one net at a time, which took five minutes in the partition
remove_buffers

# Every port that switches gets its own buffer
buffer_ports -inputs -outputs

# The loopback outputs cross the partitions on M6 without repeaters, from
# the second stage at their west face to the port buffers in the east strip.
# Repair leaves such a net alone, so its inverter is made strong here: the
# synthesized INVx1 took 710 ps to the port at global route.
if {$level eq "mrs_top"} {
  set strong_inverter [[ord::get_db] findMaster INVx6_ASAP7_75t_L]
  foreach bterm [$block getBTerms] {
    if {![string match {loopback_out*} [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set crossing [[[$iterm getInst] findITerm A] getNet]
      $crossing setDoNotTouch 1
      foreach driver [$crossing getITerms] {
        if {[$driver isOutputSignal] && [string match INV* [[[$driver getInst] getMaster] getName]]} {
          [$driver getInst] swapMaster $strong_inverter
        }
      }
    }
  }
}

# Target density a few points above the floorplan's utilization, to leave
# room for repair buffers
if {$level eq "mrs_rank"} {
  set density 0.66
} else {
  set density 0.62
}
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

source $root/flow/scan_stitch.tcl

# =============================================================================
# Repair
# =============================================================================

# The loopback crosses the partitions unbuffered, about 140 um on M6.
# Buffers that repair drops over a partition must reach a channel, up to
# half a partition away (displacements in um).
set wire_limit {}
set displacement {30 30}
if {$level eq "mrs_top"} {
  set wire_limit {-max_wire_length 250}
  set displacement {80 45}
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 {*}$wire_limit
if {[catch {detailed_placement -max_displacement $displacement} message]} {
  stop_stage "detailed placement after repair_design: $message"
}

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization [max_utilization 80]
if {[catch {detailed_placement -max_displacement $displacement} message]} {
  stop_stage "detailed placement after repair_timing: $message"
}

# =============================================================================
# Hard stops
# =============================================================================

# Supplies of the cells added since the floorplan
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  stop_stage "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    stop_stage "$net grid: $message"
  }
}

# Macros inside the core and apart, cells legal
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stop_stage "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set keep [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      stop_stage "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  stop_stage "check_placement: $message"
}

# Every endpoint constrained, now that the chains are stitched
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set findings [sta::redirect_string_end]
puts $findings
if {[regexp {Warning: } $findings]} {
  stop_stage "check_setup: [lindex [split [string trim $findings] \n] 0]"
}

write_db $build/place.odb
