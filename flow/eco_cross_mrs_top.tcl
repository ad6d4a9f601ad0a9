# =============================================================================
# eco_cross_mrs_top.tcl : repeaters at the partition stack's faces, on the
# routed top database
# =============================================================================

# The top's rows end at the partition stack's west and east faces, and the
# stack is 138.7 um wide with no row over it, so a net from the top's west
# side to the east strip or the east edge crosses it unbuffered. Where such
# a net also runs north or south on one side, or crosses on M2 or M4 in a
# gap between the partitions or at the stack's ends, its far end broke the
# 320 ps slew limit at SS: four scan-in nets to repair buffers in the east
# strip at 377 to 436 ps, each with 140 um on M4 in a gap and up to 77 um on
# M5, and a loopback output at 321.2 ps with 26.5 um on M3 and 144.6 um on
# M4 (sign-off run signoff-top-4). A straight crossing on M6 over a
# partition is the shortest and least resistive wire that the stack allows.
#
# So each net whose far end is within 40 ps of the slew limit on the routed
# wires, and whose loads lie across the stack from its driver, gets a
# repeater in the rows at the driver's face of the stack for each group of
# its far loads, at a height inside a partition's span: the driver's own
# wire then stays on its side, and the repeater's wire crosses on M6 with
# M2 to M5 closed to it in the gaps and at the ends.

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/eco_slew.odb
set block [ord::get_db_block]
read_constraints 1
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_slew.spef
}
set dbu [$block getDbUnitsPerMicron]

# The stack's faces and the partitions' spans, from the partitions
set spans {}
set stack_x0 1e30
set stack_x1 -1e30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mrs_rank"} {
    continue
  }
  set box [$inst getBBox]
  set stack_x0 [expr {min($stack_x0, [$box xMin])}]
  set stack_x1 [expr {max($stack_x1, [$box xMax])}]
  lappend spans [list [$box yMin] [$box yMax]]
}
if {[llength $spans] != 4} {
  stop_stage "stack ECO: found [llength $spans] partitions, expected 4"
}
set spans [lsort -integer -index 0 $spans]

# A crossing height at least 4 um inside a partition's span, nearest the
# loads' height: a repeater in line with a gap would cross in it
set inset [expr {4 * $dbu}]
proc crossing_y {y} {
  global spans inset
  set best {}
  set best_distance 1e30
  foreach span $spans {
    lassign $span y0 y1
    set candidate [expr {min(max($y, $y0 + $inset), $y1 - $inset)}]
    if {abs($candidate - $y) < $best_distance} {
      set best $candidate
      set best_distance [expr {abs($candidate - $y)}]
    }
  }
  return $best
}

# The free stretch of row nearest a point that holds a cell, with a site
# to spare each side, outside every exclusive region
proc free_spot {master x0 y0 {window_um 12}} {
  global block dbu
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [expr {[$master getWidth] + 2 * $site}]
  set window [expr {round($window_um * $dbu)}]
  set boxes {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$box xMax] < $x0 - $window - $width || [$box xMin] > $x0 + $window + $width ||
        [$box yMax] < $y0 - $window || [$box yMin] > $y0 + $window} {
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set best {}
  set best_distance 1e30
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {abs($y - $y0) > $window || [$row_box xMax] < $x0 - $window || [$row_box xMin] > $x0 + $window} {
      continue
    }
    set row_boxes {}
    foreach box $boxes {
      if {[lindex $box 1] < [$row_box yMax] && [lindex $box 3] > $y} {
        lappend row_boxes $box
      }
    }
    set first [expr {[$row_box xMin] + max(0, ($x0 - $window - [$row_box xMin]) / $site) * $site}]
    set last  [expr {min([$row_box xMax] - $width, $x0 + $window)}]
    for {set x $first} {$x <= $last} {incr x $site} {
      set distance [expr {abs($x + $site - $x0) + abs($y - $y0)}]
      if {$distance >= $best_distance} {
        continue
      }
      set free 1
      foreach box $row_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x + $width && $bx1 > $x} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list [expr {$x + $site}] $y [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Pins of the top's own cells within 40 ps of the slew limit at either
# corner, on the routed wires; partition pins are the partition's to judge
set_max_transition 280 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set_max_transition 320 [current_design]
set candidates {}
foreach line [split $report "\n"] {
  if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getName] eq "mrs_rank"} {
    continue
  }
  dict set candidates [[$iterm getNet] getName] [$iterm getNet]
}
puts "stack ECO: [dict size $candidates] nets with a cell input within 40 ps of the slew limit"

remove_fillers
global_route -start_incremental
set touched {}
set inserted 0
set hold_floor 10.0
dict for {name net} $candidates {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    puts "stack ECO: $name has no driving cell or reaches a port, left as it is"
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  if {$dx < $stack_x0} {
    set side west
  } elseif {$dx > $stack_x1} {
    set side east
  } else {
    puts "stack ECO: $name is driven from inside the stack's span, left as it is"
    continue
  }
  # Loads across the stack from the driver, grouped by crossing height
  set groups {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok lx ly
    if {($side eq "west" && $lx > $stack_x1) || ($side eq "east" && $lx < $stack_x0)} {
      dict lappend groups [crossing_y $ly] $iterm
    }
  }
  if {![dict size $groups]} {
    puts "stack ECO: $name has no load across the stack, left as it is"
    continue
  }
  set flavour [lindex [regexp -inline {_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName]] 1]
  if {$flavour eq ""} {
    set flavour R
  }
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavour]
  dict for {y far} $groups {
    # The repeater's output at the face, its input on the driver's side
    if {$side eq "west"} {
      set x [expr {$stack_x0 - [$master getWidth] - round(1.0 * $dbu)}]
    } else {
      set x [expr {$stack_x1 + round(1.0 * $dbu)}]
    }
    set spot [free_spot $master $x $y]
    if {$spot eq ""} {
      puts "stack ECO: $name has no free row within 12 um of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}], left as it is"
      continue
    }
    lassign $spot sx sy orient
    # A loopback output is held from repair as it crosses, and its
    # repeater's net is held as well
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set index [incr inserted]
    set buffer [odb::dbInst_create $block $master stack_repeater_$index]
    set out_net [odb::dbNet_create $block stack_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $out_net
    }
    $net setDoNotTouch $held
    $out_net setDoNotTouch $held
    $buffer setOrient $orient
    $buffer setLocation $sx $sy
    $buffer setPlacementStatus PLACED
    dict set touched [$net getName] $net
    dict set touched [$out_net getName] $out_net
    puts [format "stack ECO: %s gets %s at %.3f %.3f for %d of %d loads, crossing from the %s face" \
      $name [$buffer getName] [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] [llength $far] [llength $loads] $side]
  }
}
puts "stack ECO: $inserted repeaters on [dict size $touched] nets"
if {[info exists ::env(MRS_DRY_RUN)]} { exit }

# Hold at every repeater's output stays at the floor of the slew ECO; the
# new nets have no wires yet and are timed as fast as they can be
foreach inst [$block getInsts] {
  if {![string match stack_repeater_* [$inst getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Y] slack_min]
  if {![string is double -strict $slack]} {
    stop_stage "stack ECO: no hold slack at [$inst getName]/Y"
  }
  if {$slack < $hold_floor} {
    stop_stage [format "stack ECO: hold at %s/Y is %.1f ps, under %.0f ps" [$inst getName] $slack $hold_floor]
  }
}

if {[dict size $touched] == 0} {
  global_route -end_incremental -allow_congestion
} else {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # M2 to M5 closed to the new routes over the stack's width outside the
  # partitions (the gaps and the ends), so that a crossing goes on M6
  set free_y0 [[$block getDieArea] yMin]
  set die_y1 [[$block getDieArea] yMax]
  foreach span [concat $spans [list [list $die_y1 $die_y1]]] {
    lassign $span y0 y1
    if {$y0 > $free_y0} {
      set region [list [expr {$stack_x0 / double($dbu)}] [expr {$free_y0 / double($dbu)}] \
        [expr {$stack_x1 / double($dbu)}] [expr {$y0 / double($dbu)}]]
      foreach layer {M2 M3 M4 M5} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
    }
    set free_y0 $y1
  }
  global_route -end_incremental -allow_congestion
}

file mkdir $build/reports
set failed [catch {detailed_route -droute_end_iter 20 -output_drc $build/reports/eco_cross_drc.rpt -verbose 1} message]
if {$failed} {
  stop_stage "stack ECO: detailed route: $message"
}
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
if {[catch {check_placement -verbose} message]} {
  stop_stage "check_placement: $message"
}
write_db $build/eco_cross.odb

# Slews on the new wires, extracted after the database is written, since
# extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_cross.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_cross.spef
}
set_max_transition 280 [current_design]
report_check_types -max_slew -violators
set_max_transition 320 [current_design]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
