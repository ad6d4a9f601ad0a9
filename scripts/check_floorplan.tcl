# =============================================================================
# check_floorplan.tcl : placed or final design against floorplan targets
# =============================================================================

# Usage: MRS_LEVEL=mrs_rank|mrs_top MRS_ODB=place.odb|final.odb openroad -exit scripts/check_floorplan.tcl
# Each rule prints PASS or FAIL. Anything that cannot be judged fails.

set level $::env(MRS_LEVEL)
set odb   $::env(MRS_ODB)
set root  [file normalize [file join [file dirname [info script]] ..]]
set passed 0
set failed 0

proc verdict {rule ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $rule: $detail"
  } else {
    incr failed
    puts "FAIL $rule: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

if {[catch {read_db $odb} message]} {
  verdict database 0 "cannot read $odb: $message"
  finish
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
  expr {$value / double($::dbu)}
}

# Flow settings common to the stages
set ::env(MRS_ROOT) $root
set ::env(MRS_BUILD) [file dirname $odb]
set ::env(MRS_THREADS) 1
if {![info exists ::env(MRS_RANK_VIEWS)]} {
  set ::env(MRS_RANK_VIEWS) [file join $root build mrs_rank views]
}
source $root/flow/common.tcl

# =============================================================================
# Utilization
# =============================================================================

set macros {}
set srams {}
set ranks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeregfile_64x64"} {
    lappend srams $inst
    lappend macros $inst
  } elseif {[$master isBlock]} {
    lappend ranks $inst
    lappend macros $inst
  }
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set footprints 0.0
foreach inst $ranks {
  set box [$inst getBBox]
  set footprints [expr {$footprints + [um [$box getDX]] * [um [$box getDY]]}]
}
set cell_property [odb::dbDoubleProperty_find $block mrs_cell_area_um2]
set sram_property [odb::dbDoubleProperty_find $block mrs_sram_area_um2]
if {$cell_property eq "NULL" || $sram_property eq "NULL"} {
  verdict utilization 0 "the floorplan left no cell area on the database"
} else {
  set cell_area [$cell_property getValue]
  set sram_area [$sram_property getValue]
  set utilization [expr {100 * ($cell_area + $sram_area) / ($core_area - $footprints)}]
  if {$level eq "mrs_rank"} {
    verdict utilization [expr {abs($utilization - 58) <= 1.0}] [format "%.1f%% of the core at synthesis, target 58%%" $utilization]
  } else {
    # The die may grow beyond the target only as far as the regions need
    set area_width   [odb::dbDoubleProperty_find $block mrs_area_width_um]
    set region_width [odb::dbDoubleProperty_find $block mrs_region_width_um]
    if {$area_width eq "NULL" || $region_width eq "NULL"} {
      verdict utilization 0 "the floorplan left no outline widths on the database"
    } else {
      set needed [expr {max([$area_width getValue], [$region_width getValue])}]
      set width [um [$core dx]]
      verdict utilization [expr {$utilization <= 53.0 && $width <= $needed + 0.5}] \
        [format "%.1f%% of the core less the partitions at synthesis, target 52%%; core %.2f um wide, %.2f um needed (area %.2f, regions %.2f)" \
          $utilization $width $needed [$area_width getValue] [$region_width getValue]]
    }
  }
}

# Placed utilization: every cell, taps and SRAMs too, over the core less
# the partitions. Fillers of a routed database stay out.
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$master isBlock] || [$master getName] eq "fakeregfile_64x64"} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set placed [expr {100 * $placed_area / ($core_area - $footprints)}]
verdict placed_utilization [expr {$placed <= 75.0}] [format "%.1f%% after repair, at most 75%%" $placed]

# =============================================================================
# Macros
# =============================================================================

set inside 1
set unfixed {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set inside 0
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
    lappend unfixed [$inst getName]
  }
}
verdict macros_inside $inside "[llength $macros] macros inside the core"
verdict macros_fixed [expr {[llength $unfixed] == 0}] "unfixed: [lrange $unfixed 0 4]"

# No placed standard cell under a macro
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeregfile_64x64" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
      incr overlaps
    }
  }
}
verdict keep_out [expr {$overlaps == 0}] "$overlaps cells under macros"

# =============================================================================
# Partitions of the top
# =============================================================================

# A routing obstruction on the layer covers the box, to within 1 dbu
proc obstructed {layer x0 y0 x1 y1} {
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 + 1 && [$box yMin] <= $y0 + 1
        && [$box xMax] >= $x1 - 1 && [$box yMax] >= $y1 - 1} {
      return 1
    }
  }
  return 0
}

if {$level eq "mrs_top"} {
  # Macros on the grid of rows, sites and the M4 and M5 tracks, so that the
  # pins of every copy land on the same tracks
  set x_grid [expr {round(0.432 * $dbu)}]
  set y_grid [expr {round(2.16 * $dbu)}]
  set off_grid {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $x_grid || [$box yMin] % $y_grid} {
      lappend off_grid [$inst getName]
    }
  }
  verdict macro_grid [expr {[llength $off_grid] == 0}] "off the 0.432 x 2.16 um grid: [lrange $off_grid 0 3]"

  # Four, unrotated, in one column on the east edge, u_rank0 north
  set order [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $ranks]
  set names [lmap inst $order { regsub {.*u_rank} [$inst getName] {} }]
  verdict partition_order [expr {$names eq {0 1 2 3}}] "north to south: $names"
  if {[llength $ranks] == 4} {
    set orient [lsort -unique [lmap inst $ranks { $inst getOrient }]]
    verdict partition_orientation [expr {$orient eq "R0"}] "orientations $orient"
    set faces [lsort -integer -unique [lmap inst $ranks { [$inst getBBox] xMin }]]
    verdict partition_column [expr {[llength $faces] == 1}] "west faces at [lmap x $faces { format %.3f [um $x] }] um"
    set stack_x0 [tcl::mathfunc::min {*}[lmap inst $ranks { [$inst getBBox] xMin }]]
    set stack_x1 [tcl::mathfunc::max {*}[lmap inst $ranks { [$inst getBBox] xMax }]]
    set east [um [expr {[$core xMax] - $stack_x1}]]
    verdict east_strip [expr {$east >= 2.9 && $east <= 12.0}] [format "%.2f um east of the partitions" $east]

    # Neighbours at least one grid step apart, so that the pins of facing
    # faces never abut, and gaps and ends no wider than a plain channel
    set gaps {}
    foreach upper [lrange $order 0 end-1] lower [lrange $order 1 end] {
      lappend gaps [format %.2f [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]]
    }
    set ends [list [format %.2f [um [expr {[$core yMax] - [[[lindex $order 0] getBBox] yMax]}]]] \
                   [format %.2f [um [expr {[[[lindex $order end] getBBox] yMin] - [$core yMin]}]]]]
    verdict partition_gaps [expr {[tcl::mathfunc::min {*}$gaps] >= 2.16 && [tcl::mathfunc::min {*}$ends] >= 0
                                  && [tcl::mathfunc::max {*}$gaps {*}$ends] <= 12.0}] \
      "gaps $gaps um, ends $ends um"

    # No rows over the stack's width, gaps and ends included, nor within
    # 0.648 um of a partition's west face
    set face_halo [expr {round(0.648 * $dbu)}]
    set over_stack 0
    set at_face 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > $stack_x0 && [$box xMin] < $stack_x1} {
        incr over_stack
        continue
      }
      if {[$box xMax] <= $stack_x0 && [$box xMax] > $stack_x0 - $face_halo} {
        foreach inst $ranks {
          set keep [$inst getBBox]
          if {[$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            incr at_face
            break
          }
        }
      }
    }
    verdict stack_rows [expr {$over_stack == 0}] "$over_stack rows over the partition stack"
    verdict face_rows [expr {$at_face == 0}] "$at_face rows within 0.648 um of a partition's west face"

    # M2 and M3 kept out of the gaps and ends over the stack's width, to the
    # die's edge, and off strips of 0.144 and 0.288 um at each west face
    set open {}
    set free_y0 [$die yMin]
    foreach inst [concat [lreverse $order] {{}}] {
      set free_y1 [expr {$inst eq "" ? [$die yMax] : [[$inst getBBox] yMin]}]
      foreach layer {M2 M3} {
        if {$free_y1 > $free_y0 && ![obstructed $layer $stack_x0 $free_y0 $stack_x1 $free_y1]} {
          lappend open [format "%s at y %.2f um" $layer [um $free_y0]]
        }
      }
      if {$inst ne ""} {
        set free_y0 [[$inst getBBox] yMax]
      }
    }
    foreach inst $order {
      set box [$inst getBBox]
      foreach {layer strip} {M2 0.144 M3 0.288} {
        if {![obstructed $layer [expr {[$box xMin] - round($strip * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]} {
          lappend open "$layer at the face of [$inst getName]"
        }
      }
    }
    verdict stack_obstructions [expr {[llength $open] == 0}] "open: [lrange $open 0 3]"
  }
}

# =============================================================================
# SRAMs of the top
# =============================================================================

# Side of a macro that holds its signal pins, east or west
proc pin_face {inst} {
  set sum 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr pins
    }
  }
  if {$pins == 0} {
    return none
  }
  set box [$inst getBBox]
  expr {$sum / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}
}

if {$level eq "mrs_top"} {
  verdict sram_count [expr {[llength $srams] == 20}] "[llength $srams] SRAMs"
  if {[llength $srams]} {
    # Two columns of ten facing one pin channel, the west column mirrored
    set column_of {}
    foreach inst $srams {
      dict lappend column_of [[$inst getBBox] xMin] $inst
    }
    set column_xs [lsort -integer [dict keys $column_of]]
    set counts [lmap x $column_xs { llength [dict get $column_of $x] }]
    verdict sram_columns [expr {$counts eq {10 10}}] "columns of $counts, west to east"
    set west_column [dict get $column_of [lindex $column_xs 0]]
    set east_column [dict get $column_of [lindex $column_xs end]]
    set west_orient [lsort -unique [lmap inst $west_column { $inst getOrient }]]
    set east_orient [lsort -unique [lmap inst $east_column { $inst getOrient }]]
    verdict sram_orientation [expr {$west_orient eq "MY" && $east_orient eq "R0"}] \
      "west column $west_orient, east column $east_orient"
    set astray {}
    foreach inst $srams {
      if {[pin_face $inst] ne [expr {$inst in $west_column ? "east" : "west"}]} {
        lappend astray [$inst getName]
      }
    }
    verdict sram_pin_faces [expr {[llength $astray] == 0}] "pins away from the channel: [lrange $astray 0 3]"

    # Each macro's pin side: at least 4 um of rows and no other macro
    set narrow {}
    set width [expr {round(4.0 * $dbu)}]
    foreach inst $srams {
      set box [$inst getBBox]
      if {$inst in $west_column} {
        set channel_x0 [$box xMax]
        set channel_x1 [expr {[$box xMax] + $width}]
      } else {
        set channel_x0 [expr {[$box xMin] - $width}]
        set channel_x1 [$box xMin]
      }
      foreach other $macros {
        set keep [$other getBBox]
        if {$other ne $inst && [$keep xMin] < $channel_x1 && [$keep xMax] > $channel_x0
            && [$keep yMax] > [$box yMin] && [$keep yMin] < [$box yMax]} {
          lappend narrow [$inst getName]
        }
      }
      set rows_in_channel 0
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] <= $channel_x0 + 0.3 * $dbu && [$row_box xMax] >= $channel_x1 - 0.3 * $dbu
            && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
          incr rows_in_channel
        }
      }
      if {$rows_in_channel < 90} {
        lappend narrow "[$inst getName] ($rows_in_channel rows)"
      }
    }
    verdict sram_pin_channels [expr {[llength $narrow] == 0}] "channels under 4 um or without rows: [lrange $narrow 0 3]"

    # Macros of a column at least 2 um apart
    set column_gaps {}
    foreach column [list $west_column $east_column] {
      set sorted [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $column]
      foreach upper [lrange $sorted 0 end-1] lower [lrange $sorted 1 end] {
        lappend column_gaps [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
      }
    }
    set narrowest [expr {[llength $column_gaps] ? [tcl::mathfunc::min {*}$column_gaps] : 0}]
    verdict sram_gaps [expr {$narrowest >= 2.0}] [format "narrowest gap in a column %.2f um" $narrowest]

    # Host strip west of the SRAMs
    set strip [um [expr {[lindex $column_xs 0] - [$core xMin]}]]
    verdict host_strip [expr {$strip >= 6.0}] [format "%.2f um west of the SRAMs, at least 6" $strip]

    # Even pseudo-ranks in the west column, both pseudo-ranks of a slice in
    # one row or adjacent rows, subchannel 0 north
    set row_ys [lsort -integer -decreasing -unique [lmap inst $srams { [$inst getBBox] yMin }]]
    set row_of {}
    set misplaced {}
    foreach inst $srams {
      if {![regexp {read_fifo([0-3])\.u_slice([0-4])} [$inst getName] -> rank slice]} {
        lappend misplaced "[$inst getName] names no read FIFO and slice"
        continue
      }
      dict set row_of $rank $slice [lsearch $row_ys [[$inst getBBox] yMin]]
      if {($rank % 2 == 0) != ($inst in $west_column)} {
        lappend misplaced [$inst getName]
      }
    }
    verdict sram_ranks [expr {[llength $misplaced] == 0}] "outside their pseudo-rank's column: [lrange $misplaced 0 3]"
    set apart {}
    set rows {0 {} 1 {}}
    foreach subchannel {0 1} {
      foreach slice {0 1 2 3 4} {
        set pair {}
        foreach rank [list [expr {2 * $subchannel}] [expr {2 * $subchannel + 1}]] {
          if {[dict exists $row_of $rank $slice]} {
            lappend pair [dict get $row_of $rank $slice]
          }
        }
        if {[llength $pair] != 2 || abs([lindex $pair 0] - [lindex $pair 1]) > 1} {
          lappend apart "$subchannel/$slice"
        }
        dict lappend rows $subchannel {*}$pair
      }
    }
    verdict slice_pairs [expr {[llength $apart] == 0}] "slices apart: $apart"
    set north [lsort -integer -unique [dict get $rows 0]]
    set south [lsort -integer -unique [dict get $rows 1]]
    verdict subchannel_north [expr {[llength $north] && [llength $south] && [lindex $north end] < [lindex $south 0]}] \
      "subchannel 0 in rows $north and 1 in rows $south, north to south"
  }
}

# =============================================================================
# Pins
# =============================================================================

proc expected_side {name} {
  global level ranks
  if {$level eq "mrs_rank"} {
    switch -regexp -- $name {
      {^(dfi_|rd_clk|rd_rst_n)}                                            { return {east M4} }
      {^(ring_in_|ring_clk|ring_rst_n|scan_in|scan_clk|scan_mode|scan_en)} { return {north M5} }
      {^(ring_out_|scan_out)}                                              { return {south M5} }
      default                                                              { return {west M4} }
    }
  }
  switch -regexp -- $name {
    {^(dfi|rd_clk|rd_rst)([0-3])} { return {east {M4 M6}} }
    {^loopback_out}               { return {east {M4 M6}} }
    {^(ring_|scan_)}              { return {north M5} }
    default                       { return {west {M4 M6}} }
  }
}

set wrong {}
set outside_partition {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [expected_side $name] side layers
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    set found [expr {
      [$box xMin] <= [$die xMin] ? "west" :
      [$box xMax] >= [$die xMax] ? "east" :
      [$box yMax] >= [$die yMax] ? "north" :
      [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    if {$found ne $side || $layer ni $layers} {
      lappend wrong "$name $found $layer"
    }
    if {$level eq "mrs_top" && [regexp {^(dfi|rd_clk|rd_rst)([0-3])} $name -> kind rank]} {
      set partition [lsearch -inline -regexp [lmap inst $ranks { $inst getName }] "u_rank$rank\$"]
      set keep [[$block findInst $partition] getBBox]
      if {[$box yMin] < [$keep yMin] || [$box yMax] > [$keep yMax]} {
        lappend outside_partition $name
      }
    }
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "misplaced: [lrange $wrong 0 4]"
if {$level eq "mrs_top"} {
  verdict dfi_beside_partition [expr {[llength $outside_partition] == 0}] "outside their partition: [lrange $outside_partition 0 4]"

  # Ring and scan pins west of the partition stack, over the top's logic
  set stack_x0 [expr {[llength $ranks] ? [tcl::mathfunc::min {*}[lmap inst $ranks { [$inst getBBox] xMin }]] : [$die xMax]}]
  set over_stack {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(ring_|scan_)} [$bterm getName]]} {
      foreach pin [$bterm getBPins] {
        if {[[$pin getBBox] xMax] > $stack_x0} {
          lappend over_stack [$bterm getName]
        }
      }
    }
  }
  verdict north_pins [expr {[llength $over_stack] == 0}] "over the partition stack: [lrange $over_stack 0 4]"

  # Host subchannel 0 in the north half and 1 in the south. Bits 64k to
  # 64k+63 of the read and write data beside the SRAM row of slice k, which
  # holds those bits of the read data.
  proc centre_y {box} {
    expr {([$box yMin] + [$box yMax]) / 2.0}
  }
  set slice_y {}
  foreach subchannel {0 1} {
    foreach slice {0 1 2 3 4} {
      set macro [$block findInst u_read_fifo[expr {2 * $subchannel}].u_slice$slice.u_macro]
      if {$macro ne "NULL"} {
        dict set slice_y $subchannel $slice [centre_y [$macro getBBox]]
      }
    }
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set wrong_half {}
  set off_slice {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^host([01])_} [$bterm getName]] || ![llength [$bterm getBPins]]} {
      continue
    }
    set subchannel [string index [$bterm getName] 4]
    set y [centre_y [[lindex [$bterm getBPins] 0] getBBox]]
    if {($subchannel == 0) != ($y >= $middle)} {
      lappend wrong_half [$bterm getName]
    }
    if {![regexp {^host[01]_[rw]data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set slice [expr {$bit / 64}]
    if {![dict exists $slice_y $subchannel $slice] || ![dict exists $slice_y $subchannel 1]} {
      lappend off_slice "[$bterm getName] (no SRAM row)"
      continue
    }
    set pitch [expr {abs([dict get $slice_y $subchannel 0] - [dict get $slice_y $subchannel 1])}]
    if {abs($y - [dict get $slice_y $subchannel $slice]) > $pitch / 2} {
      lappend off_slice [$bterm getName]
    }
  }
  verdict host_halves [expr {[llength $wrong_half] == 0}] "in the other subchannel's half: [lrange $wrong_half 0 4]"
  verdict host_slices [expr {[llength $off_slice] == 0}] "away from their slice's SRAM row: [lrange $off_slice 0 4]"
}

# =============================================================================
# Routing layers
# =============================================================================

set limit_layer ""
set limits [open $root/signoff/$level.limits.toml]
set in_routing 0
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*\[(.*)\]} $line -> table]} {
    set in_routing [expr {$table eq "routing"}]
  } elseif {$in_routing && [regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> name]} {
    set limit_layer $name
  }
}
close $limits
verdict routing_setting [expr {$limit_layer eq $top_layer}] "flow top layer $top_layer, limits $limit_layer"

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "[$net getName] grid"
        break
      }
    }
  }
}
verdict routing_layers [expr {[llength $above] == 0}] "above $top_layer: [lrange [lsort -unique $above] 0 4]"

# =============================================================================
# Scan chains
# =============================================================================

# Loads reached from a net through buffers, or through inverters too. The
# hold repair of a routed database adds delay buffers (HB) to the chains.
proc loads_through_buffers {net {pass {^(BUF|HB)}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp $pass [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[loads_through_buffers $output $pass]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Functional clock of each scan cell, from the flow's constraints
read_libraries slow
read_sdc $root/constraints/$level.sdc
set domain_of {}
dict for {clock indices} $chains {
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain_of [sta::sta_to_db_inst $register] $clock
  }
}

set scan_cells {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_cells $inst 0
  }
}
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
verdict scan_cells [expr {$plain == 0 && [dict size $scan_cells] > 0}] "[dict size $scan_cells] scan cells, $plain plain flip-flops"

# Nets of the scan_en tree, through buffers and delay buffers only
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $enable_nets $output]} {
        lappend pending $output
      }
    }
  }
}
set off_enable 0
dict for {inst unused} $scan_cells {
  if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
    incr off_enable
  }
}
verdict scan_enable [expr {$off_enable == 0}] "$off_enable scan cells whose SE is not scan_en"

set problems {}
set lengths {}
set domain_lengths {}
set latches 0
dict for {clock indices} $chains {
  foreach index $indices {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set length 0
    set ended 0
    set previous ""
    while {$net ne "NULL"} {
      set next ""
      set functional ""
      foreach load [loads_through_buffers $net {^(BUF|HB|INV)}] {
        if {![catch {$load getMTerm} mterm] && [$mterm getName] eq "D"} {
          lappend functional [$load getInst]
        }
      }
      foreach load [loads_through_buffers $net] {
        if {![catch {$load getMTerm} mterm]} {
          set inst [$load getInst]
          if {[$mterm getName] eq "SI" && [dict exists $scan_cells $inst]} {
            lappend next $inst
          } elseif {[$mterm getName] eq "D" && [regexp {^DLLx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
            lappend next $inst
          }
        } elseif {[$load getName] eq "scan_out\[$index\]"} {
          set ended 1
        }
      }
      if {$ended} {
        if {$previous ne "" && [string match *stage1* [$previous getName]]} {
          lappend problems "chain $index ends on [$previous getName]"
        }
        break
      }
      if {[llength $next] != 1} {
        lappend problems "chain $index breaks after $length cells"
        break
      }
      set inst [lindex $next 0]

      # A lock-up latch sits between two scan cells and takes the clock of
      # the cell that launches into it
      if {![dict exists $scan_cells $inst]} {
        if {$previous eq "" || [string match *stage1* [$previous getName]]} {
          lappend problems "chain $index has the latch [$inst getName] after [expr {$previous eq "" ? "its input" : [$previous getName]}]"
        } elseif {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
          lappend problems "latch [$inst getName] of chain $index is not clocked with [$previous getName]"
        }
        incr latches
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[dict get $scan_cells $inst]} {
        lappend problems "chain $index reaches [$inst getName] twice"
        break
      }
      dict set scan_cells $inst 1
      if {![dict exists $domain_of $inst] || [dict get $domain_of $inst] ne $clock} {
        lappend problems "chain $index ($clock) holds [$inst getName]"
      }
      if {$previous ne "" && [string match *stage1* [$previous getName]] && $inst ni $functional} {
        lappend problems "first stage [$previous getName] is not followed by its second stage"
      }
      set previous $inst
      set net [[$inst findITerm QN] getNet]
      incr length
    }
    if {!$ended} {
      lappend problems "chain $index does not reach scan_out\[$index\]"
    }
    lappend lengths $length
    dict lappend domain_lengths $clock $length
  }
}
set missing [llength [lsearch -all [dict values $scan_cells] 0]]
verdict scan_chains [expr {[llength $problems] == 0}] "lengths $lengths, $latches lock-up latches; [lrange $problems 0 3]"
verdict scan_coverage [expr {$missing == 0}] "$missing scan cells on no chain"

# Eight chains, balanced within each clock domain to 5%
set spread {}
dict for {clock domain} $domain_lengths {
  set shortest [tcl::mathfunc::min {*}$domain]
  set longest  [tcl::mathfunc::max {*}$domain]
  if {$shortest == 0 || $longest > 1.05 * $shortest} {
    lappend spread "$clock $shortest to $longest"
  }
}
verdict scan_chain_count [expr {[llength $lengths] == 8}] "[llength $lengths] chains"
verdict scan_balance [expr {[llength $spread] == 0}] "unbalanced: $spread"

finish
