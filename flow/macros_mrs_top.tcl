# =============================================================================
# macros_mrs_top.tcl : partitions on the east edge, SRAM bands in the west
# =============================================================================

set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]

# Partitions: stacked on the east edge, u_rank0 north, 4 um channels
set rank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mrs_rank"} {
    continue
  }
  if {![regexp {u_rank([0-3])$} [$inst getName] -> rank]} {
    error "macros: unexpected partition [$inst getName]"
  }
  set x [expr {floor(($core_x1 - $east_strip - $rank_width) / $x_grid) * $x_grid}]
  set y [expr {floor(($core_y1 - $channel - ($rank + 1) * $rank_height - $rank * $channel) / $y_grid) * $y_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  dict set rank_boxes $rank [list $x $y [expr {$x + $rank_width}] [expr {$y + $rank_height}]]
}
if {[dict size $rank_boxes] != 4} {
  error "macros: found [dict size $rank_boxes] partitions, expected 4"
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

  # Pins face west into the macro's own channel
  set x [expr {$block_x0 + $column * $sram_pitch + ($sram_pitch - $sram_width)}]
  set x [expr {ceil($x / $x_grid) * $x_grid}]
  set y [expr {$block_y1 - $band * $band_pitch - $sram_height}]
  set y [expr {floor($y / $y_grid) * $y_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr placed
}
if {$placed != 20} {
  error "macros: placed $placed SRAMs, expected 20"
}
