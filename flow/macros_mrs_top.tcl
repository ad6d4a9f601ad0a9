# =============================================================================
# macros_mrs_top.tcl : partition stack east, SRAM columns west
# =============================================================================

set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]

# Partitions: stacked on the east edge, u_rank0 north, half a grid step
# from the core's north and south edges
set rank_y3 [expr {$core_y0 + $rank_gap / 2}]
if {$rank_y3 + 3 * $rank_pitch + $rank_height > $core_y1 + 1e-6} {
  error "macros: four partitions at a pitch of $rank_pitch um do not fit the core"
}
set rank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mrs_rank"} {
    continue
  }
  if {![regexp {u_rank([0-3])$} [$inst getName] -> rank]} {
    error "macros: unexpected partition [$inst getName]"
  }
  set x [expr {floor(($core_x1 - $east_strip - $rank_width) / $x_grid) * $x_grid}]
  set y [expr {$rank_y3 + (3 - $rank) * $rank_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  dict set rank_boxes $rank [list $x $y [expr {$x + $rank_width}] [expr {$y + $rank_height}]]
}
if {[dict size $rank_boxes] != 4} {
  error "macros: found [dict size $rank_boxes] partitions, expected 4"
}

# Loopback second stage: its registers and the inverters on their QN go
# into a column at the partitions' west face, from where the outputs cross
# the partitions unbuffered on M6. Left to the placer, these cells are
# drawn into the east strip, which cannot hold them. They fill about 150
# um2 of the column once the inverters are INVx13. Its rows end 0.648 um
# short of the faces (below), and each holds an endcap of 0.108 um, so that
# a width of 3.024 um leaves 2.268 um of row, room for a register (1.35
# um) and its INVx13 (0.81 um) side by side: at 2.16 um, one of them
# filled a row, and legalization after the clock trees found no place
# for an inverter (DPL-0017, first try of this floorplan).
set stage_width 3.024
set stage_x1 [tcl::mathfunc::min {*}[lmap {rank box} $rank_boxes { lindex $box 0 }]]
set stage_y0 [tcl::mathfunc::min {*}[lmap {rank box} $rank_boxes { lindex $box 1 }]]
set stage_y1 [tcl::mathfunc::max {*}[lmap {rank box} $rank_boxes { lindex $box 3 }]]
set region [odb::dbRegion_create $block loopback_stage2]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round(($stage_x1 - $stage_width) * $dbu)}] [expr {round($stage_y0 * $dbu)}] \
  [expr {round($stage_x1 * $dbu)}] [expr {round($stage_y1 * $dbu)}]
set group [odb::dbGroup_create $region loopback_stage2]
set stage_count 0
foreach inst [$block getInsts] {
  if {[string match {u_loopback.loopback_out*} [$inst getName]]} {
    $group addInst $inst
    incr stage_count
  }
}
set crossing_count 0
foreach bterm [$block getBTerms] {
  if {![string match {loopback_out*} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $group addInst [$iterm getInst]
      incr crossing_count
    }
  }
}
if {$stage_count != 256 || $crossing_count != 256} {
  error "macros: found $stage_count loopback output registers and $crossing_count drivers, expected 256 each"
}

# Routing obstructions along each partition's west face, where the pins of
# its top interface sit on M4: M2 in a strip of 0.144 um and M3 in one of
# 0.288 um. The detailed route of run top-route-9 ended on 6 M2 spacings of
# 13 nm at the face: a via from M2 to M3 on the last free M3 track, whose
# M2 end stops 13 nm short of the partition's M2 obstruction, where M2 and
# M3 end together. With both layers kept off a strip of 0.144 um, the same
# 8 spacings came 0.144 um further west (first try of this floorplan). With
# M3 kept off twice as far as M2, the last free M3 track stands 0.18 um
# from M2's edge, and a via there ends its M2 well clear of it. The strips
# lie inside the rows' halo beside the partitions, so no cell pin is under
# them.
set face_strips {M2 0.144 M3 0.288}
foreach {rank box} $rank_boxes {
  lassign $box x0 y0 x1 y1
  foreach {layer_name strip} $face_strips {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {round(($x0 - $strip) * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x0 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

# No rows in the gaps between the partitions and at the stack's ends: the
# partition pitch drifts against the M6 mesh, so most gaps get no strap,
# and cells there would hang on 140 um of M1 and M2 rails. (Placement
# blockages there counted against the loopback region in global placement,
# which then diverged.)
set stack_x0 [expr {round([lindex [dict get $rank_boxes 0] 0] * $dbu)}]
set stack_x1 [expr {round([lindex [dict get $rank_boxes 0] 2] * $dbu)}]
set rows_cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $stack_x1 || [$box xMax] <= $stack_x0} {
    continue
  }
  set inside 0
  foreach {rank box_um} $rank_boxes {
    lassign $box_um x0 y0 x1 y1
    if {[$box yMax] > round($y0 * $dbu) && [$box yMin] < round($y1 * $dbu)} {
      set inside 1
    }
  }
  if {$inside} {
    continue
  }
  set site  [$row getSite]
  set step  [$site getWidth]
  set name  [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y  [$box yMin]
  odb::dbRow_destroy $row
  if {$stack_x0 - $x0 >= $step} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL [expr {($stack_x0 - $x0) / $step}] $step
  }
  if {$x1 - $stack_x1 >= $step} {
    odb::dbRow_create $block ${name}_east $site $stack_x1 $y $orient HORIZONTAL [expr {($x1 - $stack_x1) / $step}] $step
  }
  incr rows_cut
}
puts "macros: $rows_cut rows cut at the partition stack's gaps and ends"

# No M2 or M3 in those gaps and ends either, over the stack's width. The
# router took the loopback outputs and other nets across the stack on M2
# in the 2.16 um gaps, 144 um at 46 ohm/um, where M6 over the partitions
# has a quarter of that resistance: their far ends reached up to 440 ps of
# slew against 320 (23 loopback outputs and two repair buffers, first try
# of run top-route-10). The partitions' own pins on their north and south
# faces are on M5, reached from M4 to M6. At the stack's ends the keep-out
# reaches the die's edge: two crossings ran on M2 in the strips between the
# core's and the die's edge (246.7 and 220.7 ps, run top-route-11).
set stack_spans [lsort -real -index 0 [lmap {rank box} $rank_boxes { list [lindex $box 1] [lindex $box 3] }]]
set free_y0 0.0
set gap_count 0
foreach span [concat $stack_spans [list [list $die_height $die_height]]] {
  lassign $span span_y0 span_y1
  if {$span_y0 - $free_y0 > 1e-6} {
    foreach layer_name {M2 M3} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] $stack_x0 [expr {round($free_y0 * $dbu)}] \
        $stack_x1 [expr {round($span_y0 * $dbu)}]
    }
    incr gap_count
  }
  set free_y0 $span_y1
}
puts "macros: M2 and M3 kept out of $gap_count gaps and ends of the partition stack"

# Rows beside the partitions end 0.648 um short of their west faces, where
# the rows' halo elsewhere is 0.216 um. With the loopback column's cells
# against the face, global route overflowed there by 30 (first try of this
# floorplan, with the strip above) and the detailed route of run
# top-route-9 kept its spacings there; the free corridor leaves the face's
# M2 to M4 to the routes into the partition pins.
set face_halo 0.648
set face_cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $stack_x0 || [$box xMax] <= $stack_x0} {
    continue
  }
  set site  [$row getSite]
  set step  [$site getWidth]
  set name  [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y  [$box yMin]
  set west_end [expr {$stack_x0 - round($face_halo * $dbu)}]
  odb::dbRow_destroy $row
  if {$west_end - $x0 >= $step} {
    odb::dbRow_create $block ${name}_face $site $x0 $y $orient HORIZONTAL [expr {($west_end - $x0) / $step}] $step
  }
  odb::dbRow_create $block $name $site $stack_x0 $y $orient HORIZONTAL [expr {($x1 - $stack_x0) / $step}] $step
  incr face_cut
}
puts "macros: $face_cut rows end $face_halo um short of the partitions' west faces"

# SRAMs: two columns of ten, mirrored to face the pin channel between
# them. Subchannel 0 fills the northern five rows. A row holds one slice of
# the two pseudo-ranks of its subchannel, the even rank's in the west
# column.
set column_x0 [snap [expr {$core_x0 + $host_strip}] $x_grid]
set column_x1 [snap [expr {$column_x0 + $sram_width + 2 * $halo_x + $pin_channel}] $x_grid]
set sram_pitch [expr {floor(($core_height - $sram_height) / 9 / $y_grid) * $y_grid}]
set column_height [expr {9 * $sram_pitch + $sram_height}]
set column_y1 [expr {$core_y1 - ($core_height - $column_height) / 2}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {read_fifo([0-3])\.u_slice([0-4])\.} [$inst getName] -> rank slice]} {
    error "macros: unexpected SRAM [$inst getName]"
  }
  set row [expr {5 * ($rank / 2) + $slice}]
  set y [expr {floor(($column_y1 - $row * $sram_pitch - $sram_height) / $y_grid) * $y_grid}]
  if {$rank % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $column_x0 $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $column_x1 $y] -orientation R0
  }
  incr placed
}
if {$placed != 20} {
  error "macros: placed $placed SRAMs, expected 20"
}
puts [format "macros: SRAM columns at x %.3f and %.3f um, rows %.2f um apart, partitions from x %.3f um" \
  $column_x0 $column_x1 $sram_pitch [lindex [dict get $rank_boxes 0] 0]]
