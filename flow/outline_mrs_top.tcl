# =============================================================================
# outline_mrs_top.tcl : top outline from partitions, SRAM block and cell area
# =============================================================================

set rank_master [[ord::get_db] findMaster mrs_rank]
set rank_width  [expr {[$rank_master getWidth] / double($dbu)}]
set rank_height [expr {[$rank_master getHeight] / double($dbu)}]

# Regions, west to east
set channel     4.0
# Host and east strips wider than the plan's 6 and 3 um: with about 3,400
# host pins on M4 and M6 and the DFI pins with their buffers, global routing
# overflowed within 12 um of the west edge (1,348) and at the east edge (447)
set host_strip  14.0
set east_strip  6.0
set sram_width  8.36
set sram_height 28.0
# The pin channel is 4 um of rows, and rows keep their own halo from the
# macros on both sides
set sram_pitch  [snap [expr {$sram_width + $channel + 2 * $halo_x}] $x_grid]
# Band gaps of about 11 um: at the plan's 2 um the nets between the host
# strip and the partitions overflowed global routing in the gaps
set band_pitch  [snap [expr {$sram_height + 10.0}] $y_grid]
set block_width  [expr {3 * $sram_pitch}]
set block_height [expr {6 * $band_pitch + $sram_height}]

# Height: four partitions at a pitch on the grid, with plain channels
# between and around them, and one grid step for the lowest to sit on it
set rank_pitch  [snap [expr {$rank_height + $channel}] $y_grid]
set core_height [expr {3 * $rank_pitch + $rank_height + 2 * $channel + $y_grid}]
set die_height  [snap [expr {$core_height + 2 * $margin}] $y_grid]
set core_height [expr {$die_height - 2 * $margin}]
if {$block_height > $core_height - 2 * $channel} {
  error "SRAM block of $block_height um does not fit a core of $core_height um"
}

# Width: 52% of the top's own cells and SRAMs over the core less the
# partitions, or the regions' own widths where those need more
set utilization 0.52
set rank_area   [expr {4 * $rank_width * $rank_height}]
set area_width  [expr {(($cell_area + $sram_area) / $utilization + $rank_area) / $core_height}]
set region_width [expr {$host_strip + $block_width + 2 * $channel + $rank_width + $east_strip}]
set core_width  [expr {max($area_width, $region_width)}]
set die_width   [snap [expr {$core_width + 2 * $margin}] $x_grid]
set core_width  [expr {$die_width - 2 * $margin}]
set core_x0     $margin
set core_y0     $margin

set top_area [expr {$core_width * $core_height - $rank_area}]
puts [format "outline: width by area %.2f um, by regions %.2f um" $area_width $region_width]
puts [format "outline: die %.3f x %.3f um, partitions %.3f x %.3f um, top utilization %.1f%%" \
  $die_width $die_height $rank_width $rank_height [expr {100 * ($cell_area + $sram_area) / $top_area}]]
