# =============================================================================
# eco_slew.tcl : slew and capacitance repair on the routed database
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/eco.odb
set block [ord::get_db_block]
# Parasitics of the routed wires, for each corner: read once, they annotate
# the slow corner alone, and the fast corner's slews went unseen (346.5 ps
# at FF in sign-off where the flow read none over, run rank-route-6). The
# ECO before swapped flavours only.
read_constraints 1 {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/route.spef
  }
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Nets by their database names, which escape the brackets of a net named
# after a top-level port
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
      stop_stage "slew ECO: no net for the violating pin $pin_name"
    }
    dict set nets [$net getName] 1
  }
  return [dict keys $nets]
}

# Nets within 20 ps of the cells' 320 ps slew limit are repaired with the
# violators: the route around the new cells moved two untouched nets of
# 300 to 320 ps to 321.3 and 320.1 ps (partition, first try of this stage)
set_max_transition 300 [current_design]
set violators [limit_violators]
set_max_transition 320 [current_design]
puts "eco_slew: [llength $violators] nets within 20 ps of the slew limit or over a capacitance limit on the routed wires: [lrange $violators 0 9]"

# Endpoints within 10 ps of setup, whose paths may hold hold buffers grown
# past their need (below)
set setup_margin 10.0
set setup_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $setup_margin -sort_by_slack]
puts "eco_slew: [llength $setup_ends] endpoints within $setup_margin ps of setup on the routed wires"
if {[llength $violators] == 0 && [llength $setup_ends] == 0} {
  write_db $build/eco_slew.odb
  exit
}

# =============================================================================
# Repair of the violating nets alone
# =============================================================================

# Each violating net's driver becomes the kit's strongest buffer, moved to
# the nearest free stretch of row that holds it, so that no other cell
# moves. Design repair on placement estimates saw none of these nets over
# the limit, as the routed wires are longer than the estimates (366 ps
# routed where global route had met 320 ps with a 20% margin, run
# signoff-rank-6). Legalizing the larger cells in place moved 30 neighbours
# and left one of their pins without an access point (DRT-1231).
proc free_spot {inst master {window_um 20}} {
  global block
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [expr {[$master getWidth] + 2 * $site}]
  lassign [$inst getLocation] x0 y0
  set window [expr {$window_um * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] < $x0 - $window || [$box xMin] > $x0 + $window ||
        [$box yMax] < $y0 - $window || [$box yMin] > $y0 + $window} {
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # A member of a region stays inside it, and every other cell stays out
  # of an exclusive region: the loopback's second-stage inverters, grown to
  # INVx13 at the edge of their 2.16 um strip, left it (run top-route-8)
  set group [$inst getGroup]
  set own_region [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
  set inside {}
  foreach region [$block getRegions] {
    set region_boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    if {$region eq $own_region} {
      set inside $region_boxes
    } elseif {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend boxes {*}$region_boxes
    }
  }

  set best {}
  set best_distance 1e30
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {abs($y - $y0) > $window} {
      continue
    }
    set row_boxes {}
    foreach box $boxes {
      if {[lindex $box 1] < [$row_box yMax] && [lindex $box 3] > $y} {
        lappend row_boxes $box
      }
    }
    # Sites of the row within the window alone
    set first [expr {[$row_box xMin] + max(0, ($x0 - $window - [$row_box xMin]) / $site) * $site}]
    set last  [expr {min([$row_box xMax] - $width, $x0 + $window)}]
    for {set x $first} {$x <= $last} {incr x $site} {
      set distance [expr {abs($x + $site - $x0) + abs($y - $y0)}]
      if {$distance >= $best_distance} {
        continue
      }
      set free [expr {[llength $inside] == 0}]
      foreach box $inside {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x + $site && $x + $width - $site <= $bx1 && $by0 <= $y && $y < $by1} {
          set free 1
        }
      }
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

# The strongest variant of a driver: a buffer becomes BUFx16f of its
# flavour; another logic cell the strongest drive of its own function and
# flavour that the flow may use. Registers and clock cells keep theirs.
proc strongest_master {master} {
  global dont_use
  # A buffer of BUFx16f or more keeps its cell: BUFx24 was taken down to
  # BUFx16f in run top-route-9
  if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    if {$drive >= 16} {
      return [[ord::get_db] findMaster $master]
    }
    return [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavour]
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILL|TAP|DECAP)} $master]} {
    return NULL
  }
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> base drive fast flavour]} {
    return NULL
  }
  set best NULL
  set best_drive $drive
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {![regexp "^[string map {. \\.} $base]x(\[0-9\]+)f?_ASAP7_75t_${flavour}\$" $candidate_name -> candidate_drive]} {
        continue
      }
      set allowed 1
      foreach pattern $dont_use {
        if {[string match $pattern $candidate_name]} {
          set allowed 0
        }
      }
      if {$allowed && $candidate_drive > $best_drive} {
        set best $candidate
        set best_drive $candidate_drive
      }
    }
  }
  return $best
}

# Hold slack at a cell's outputs over both corners, in ps. A stronger or
# nearer driver is faster: grown from BUFx2 to BUFx16f, the port buffer of
# scan_in[14] took 46.8 ps of hold from a path that had met it (run
# signoff-top-3). So each resize and split is undone where it leaves hold
# at the cell's outputs under 10 ps and worse than before; the new nets,
# still without wires, are timed as fast as they can be.
set hold_floor 10.0
proc output_hold_ps {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || ![string is double -strict $slack]} {
      stop_stage "slew ECO: no hold slack at [get_full_name $pin]"
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
set hold_undone 0

remove_fillers
global_route -start_incremental
set touched {}
set not_resized 0

# =============================================================================
# Setup: hold buffers made smaller
# =============================================================================

# Hold repair at global route fills a port's path with the kit's delay
# cells, whose delay at the slow corner is several times that at the fast
# one: two HB4xp67 on host0_cmd_frame[3] took 252 ps at SS and left 77 ps
# of hold at their output, and setup missed by 35.5 ps on the routed wires
# (run top-route-10). The threshold-swap ECO before cannot help there, as a
# faster flavour of those cells took hold under its guard. So on each path
# within 10 ps of setup, the first hold buffer that a smaller one can
# replace with hold still at least 10 ps at its output becomes that one,
# one cell a path in each round. The smaller cell keeps the larger one's
# origin, and its nets are routed again below.
proc smaller_hold_buffer {master} {
  if {![regexp {^HB([2-4])xp67_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    return ""
  }
  return HB[expr {$size - 1}]xp67_ASAP7_75t_$flavour
}
# The paths are found again now that the fillers are gone, and each
# round takes the cells of every path before it swaps any: a path found
# before a swap holds timing-graph objects that the swap's update may
# free, and OpenSTA stopped on an assertion at the second path on the
# routed top of run top-route-13
set setup_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $setup_margin -sort_by_slack]
set made_smaller 0
for {set round 1} {$round <= 8 && [llength $setup_ends]} {incr round} {
  set path_cells {}
  foreach end $setup_ends {
    set cells {}
    foreach pin [[$end path] pins] {
      if {![$pin is_driver]} {
        continue
      }
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst ne "NULL"} {
        lappend cells $db_inst
      }
    }
    lappend path_cells $cells
  }
  set changed 0
  foreach cells $path_cells {
    foreach db_inst $cells {
      set master [[$db_inst getMaster] getName]
      set smaller [smaller_hold_buffer $master]
      if {$smaller eq ""} {
        continue
      }
      $db_inst swapMaster [[ord::get_db] findMaster $smaller]
      if {[output_hold_ps $db_inst] < $hold_floor} {
        $db_inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] $net
        }
      }
      incr changed
      break
    }
  }
  incr made_smaller $changed
  puts [format "eco_slew: setup round %d, %d endpoints within %.0f ps, %d hold buffers made smaller, worst setup %.1f ps, hold %.1f ps" \
    $round [llength $setup_ends] $setup_margin $changed [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {!$changed} {
    break
  }
  set setup_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
}
# A register has no stronger variant, so a buffer beside it takes every
# load of its net. An output register of the partition's read data sat
# 68 um from its port inverter, whose input reached 371.7 ps at SS on the
# routed wire (run rank-route-10). The buffer also adds its delay to the
# scan hop that shares the net, so shift hold can only grow.
set register_buffer BUFx6f_ASAP7_75t_R
proc buffer_register_net {net driver} {
  global block touched register_buffer
  if {[llength [$net getBTerms]]} {
    puts "eco_slew: [$net getName] is not buffered, it reaches a port"
    return 0
  }
  set master [[ord::get_db] findMaster $register_buffer]
  set buffer [odb::dbInst_create $block $master [$net getName]_buffer]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  set spot [free_spot $buffer $master]
  if {$spot eq ""} {
    odb::dbInst_destroy $buffer
    puts "eco_slew: [$net getName] is not buffered, no free row within 20 um of [$driver getName]"
    return 0
  }
  lassign $spot x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block [$net getName]_buffered]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  dict set touched [$net getName] $net
  dict set touched [$new_net getName] $new_net
  puts "eco_slew: [$net getName] buffered, [llength $loads] loads of [$driver getName] to [$buffer getName] ($register_buffer) at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  return 1
}

foreach name $violators {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    stop_stage "slew ECO: $name has no driving cell"
  }
  set master [[$driver getMaster] getName]
  set strong [strongest_master $master]
  if {$strong eq "NULL" && [regexp {^(DFF|SDF)} $master] && [buffer_register_net $net $driver]} {
    continue
  }
  if {$strong eq "NULL"} {
    # A macro, a clock cell or a cell without a stronger variant: the net
    # stays over its limit, and sign-off's electrical check reports it
    puts "eco_slew: $name is driven by [$driver getName] ($master), which this ECO does not resize"
    incr not_resized
    continue
  }
  if {[$strong getName] eq $master} {
    # Already the strongest: the net is split below if it can be
    puts "eco_slew: $name is driven by [$driver getName] ($master), already the strongest of its kind"
    continue
  }
  set spot [free_spot $driver $strong]
  if {$spot eq ""} {
    # A full region keeps the driver as it is, and sign-off's electrical
    # check reports the net
    puts "eco_slew: $name is driven by [$driver getName] ($master), which has no free row for [$strong getName] within 20 um inside its region"
    incr not_resized
    continue
  }
  lassign $spot x y orient
  set hold_before [output_hold_ps $driver]
  set old_master [$driver getMaster]
  set old_orient [$driver getOrient]
  lassign [$driver getLocation] old_x old_y
  set old_status [$driver getPlacementStatus]
  $driver setPlacementStatus PLACED
  $driver swapMaster $strong
  $driver setOrient $orient
  $driver setLocation $x $y
  set hold_after [output_hold_ps $driver]
  if {$hold_after < $hold_floor && $hold_after < $hold_before} {
    $driver swapMaster $old_master
    $driver setOrient $old_orient
    $driver setLocation $old_x $old_y
    $driver setPlacementStatus $old_status
    puts [format "eco_slew: %s is driven by %s (%s), whose resize would leave hold %.1f ps (%.1f ps before): not resized" \
      $name [$driver getName] $master $hold_after $hold_before]
    incr not_resized
    incr hold_undone
    continue
  }
  puts "eco_slew: [$driver getName] $master to [$strong getName] on $name, at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  foreach iterm [$driver getITerms] {
    set driver_net [$iterm getNet]
    if {$driver_net ne "NULL" && [$driver_net getSigType] eq "SIGNAL"} {
      dict set touched [$driver_net getName] $driver_net
    }
  }
}

# A net that its strongest driver still leaves over the margin, on its
# routed wires, is split: a copy of the driver, on the same inputs, takes
# the half of the loads farther from the driver along the net's longer
# axis. net5411 of the partition, 57 loads, stayed at 346.5 ps at FF with
# BUFx16f (run rank-route-6).
proc split_net {net driver} {
  global block touched hold_floor hold_undone
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 4} {
    return 0
  }
  set points [lmap iterm $loads { lrange [$iterm getAvgXY] 1 2 }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  lassign [$driver getLocation] dx dy
  set origin [expr {$axis == 0 ? $dx : $dy}]
  set order [lsort -real -indices [lmap point $points { expr {abs([lindex $point $axis] - $origin)} }]]
  set far [lmap index [lrange $order [expr {[llength $loads] / 2}] end] { lindex $loads $index }]
  set far_xs [lmap iterm $far { lindex [$iterm getAvgXY] 1 }]
  set far_ys [lmap iterm $far { lindex [$iterm getAvgXY] 2 }]
  set cx [expr {round(([tcl::mathfunc::min {*}$far_xs] + [tcl::mathfunc::max {*}$far_xs]) / 2.0)}]
  set cy [expr {round(([tcl::mathfunc::min {*}$far_ys] + [tcl::mathfunc::max {*}$far_ys]) / 2.0)}]
  set master [$driver getMaster]
  set copy [odb::dbInst_create $block $master [$driver getName]_split]
  $copy setLocation $cx $cy
  # The far loads of a net that spans the top's partition stack can centre
  # over a partition, with no row within 20 um. A copy placed farther away
  # lengthened its own input net to 588 ps (scan_mode, run top-route-8), so
  # such a net is left whole and reported.
  set spot [free_spot $copy $master]
  if {$spot eq ""} {
    odb::dbInst_destroy $copy
    puts "eco_slew: [$net getName] is not split, no free row within 20 um of its far loads' centre"
    return 0
  }
  lassign $spot x y orient
  $copy setOrient $orient
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set hold_before [output_hold_ps $driver]
  set new_net [odb::dbNet_create $block [$net getName]_split]
  set input_nets {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $copy_iterm connect $new_net
    } elseif {$pin_net ne "NULL"} {
      $copy_iterm connect $pin_net
      if {[$pin_net getSigType] eq "SIGNAL"} {
        lappend input_nets $pin_net
      }
    }
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  set hold_after [expr {min([output_hold_ps $driver], [output_hold_ps $copy])}]
  if {$hold_after < $hold_floor && $hold_after < $hold_before} {
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $new_net
    puts [format "eco_slew: %s is not split, the split would leave hold %.1f ps (%.1f ps before)" \
      [$net getName] $hold_after $hold_before]
    incr hold_undone
    return 0
  }
  foreach pin_net $input_nets {
    dict set touched [$pin_net getName] $pin_net
  }
  dict set touched [$net getName] $net
  dict set touched [$new_net getName] $new_net
  puts "eco_slew: [$net getName] split, [llength $far] of [llength $loads] loads to [$copy getName] ([$master getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  return 1
}

set split 0
set_max_transition 300 [current_design]
foreach name [limit_violators] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master_name [[$driver getMaster] getName]
  set strong [strongest_master $master_name]
  if {![regexp {^(BUF|INV)} $master_name] || $strong eq "NULL" || [$strong getName] ne $master_name} {
    continue
  }
  incr split [split_net $net $driver]
}
set_max_transition 320 [current_design]
puts "eco_slew: [dict size $touched] nets rerouted, $made_smaller hold buffers made smaller for setup, $not_resized violating nets whose driver is not resized, $split nets split, $hold_undone resizes or splits undone for hold"
if {[dict size $touched] == 0} {
  global_route -end_incremental -allow_congestion
  filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                    FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
  global_connect
  write_db $build/eco_slew.odb
  exit
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# No congestion report file: named in one incremental route, the router
# wrote the next route's report to the working folder under a garbled name
global_route -end_incremental -allow_congestion

# The router can stop on a pin of an untouched cell that it finds without
# an access point (DRT-1231, u_queue.is_wr[0][0]/SE, on the partition of run
# rank-route-5), and a second route in the same session then rerouted every
# net. So the stage records that cell and stops; the make rule starts a new
# session, in which the nets of every recorded cell lose their wires too
# before the route.
set clear_file $build/eco_slew_clear.txt
if {[file exists $clear_file]} {
  set handle [open $clear_file]
  set cleared [split [string trim [read $handle]] "\n"]
  close $handle
  global_route -start_incremental
  foreach inst_name $cleared {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      stop_stage "slew ECO: recorded cell $inst_name is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        puts "eco_slew: [$net getName] loses its wire, a net of $inst_name"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion
}

file mkdir $build/reports
utl::teeStringBegin
# Bounded as the top's first route is: in run top-route-9 this route kept
# 6 to 8 violations over nine iterations and was stopped by hand
set end_iter {}
if {$level eq "mrs_top"} {
  set end_iter [list -droute_end_iter 20]
}
set failed [catch {detailed_route {*}$end_iter -output_drc $build/reports/eco_slew_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    stop_stage "slew ECO: detailed route: $message"
  }
  regexp {^(.*)/[^/]+$} $pin_name -> inst_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    stop_stage "slew ECO: no cell $inst_name for the pin without access: $message"
  }
  set handle [open $clear_file a]
  puts $handle [$inst getName]
  close $handle
  puts "eco_slew: no access point at $pin_name, recorded for the next session"
  exit 3
}
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
if {[catch {check_placement -verbose} message]} {
  stop_stage "check_placement: $message"
}

write_db $build/eco_slew.odb

# Limits on the new wires, extracted after the database is written, since
# extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_slew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_slew.spef
}
puts "eco_slew: [llength [limit_violators]] nets over a slew or capacitance limit after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
