# =============================================================================
# macros_mrs_top.tcl : partitions on the east edge, SRAM bands in the west
# =============================================================================

set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]

# Partitions: stacked on the east edge at the outline's pitch, u_rank0
# north, channels of at least 4 um
set rank_y3 [snap [expr {$core_y0 + $channel}] $y_grid]
if {$rank_y3 + 3 * $rank_pitch + $rank_height > $core_y1 - $channel} {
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
# drawn into the 3 um east strip, which cannot hold them.
set stage_x1 [tcl::mathfunc::min {*}[lmap {rank box} $rank_boxes { lindex $box 0 }]]
set stage_y0 [tcl::mathfunc::min {*}[lmap {rank box} $rank_boxes { lindex $box 1 }]]
set stage_y1 [tcl::mathfunc::max {*}[lmap {rank box} $rank_boxes { lindex $box 3 }]]
set region [odb::dbRegion_create $block loopback_stage2]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round(($stage_x1 - 4) * $dbu)}] [expr {round($stage_y0 * $dbu)}] \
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

# SRAMs: slot n of 20 runs row by row through seven bands of three, from
# the north. Subchannel 0 fills the first ten slots. Within a subchannel the
# two pseudo-ranks' macros of one slice take consecutive slots, so they
# share a band or sit in adjacent bands.
set block_x0 [expr {$core_x0 + $host_strip}]
set block_y1 [expr {floor(($core_y0 + ($core_height + $block_height) / 2) / $y_grid) * $y_grid}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {read_fifo([0-3])\.u_slice([0-4])\.} [$inst getName] -> rank slice]} {
    error "macros: unexpected SRAM [$inst getName]"
  }
  set subchannel [expr {$rank / 2}]
  set slot [expr {10 * $subchannel + 2 * $slice + $rank % 2}]
  set band [expr {$slot / 3}]
  set column [expr {$slot % 3}]

  # Mirrored, so the pins face east into the macro's own channel and on
  # towards the top logic
  set x [expr {ceil(($block_x0 + $column * $sram_pitch) / $x_grid) * $x_grid}]
  set y [expr {$block_y1 - $band * $band_pitch - $sram_height}]
  set y [expr {floor($y / $y_grid) * $y_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  incr placed
}
if {$placed != 20} {
  error "macros: placed $placed SRAMs, expected 20"
}

