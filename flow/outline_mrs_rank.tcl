# =============================================================================
# outline_mrs_rank.tcl : partition outline from its cell area
# =============================================================================

# The plan's 128 x 68 um shape, scaled to 58% utilization of the core. The
# height goes to the nearest step of the grid, since rounding up by a whole
# step (eight rows) in each of four stacked copies makes the top 9 um taller.
set utilization 0.58
set aspect      [expr {68.0 / 128.0}]
set core_area   [expr {$cell_area / $utilization}]
set die_height  [expr {round((sqrt($core_area * $aspect) + 2 * $margin) / $y_grid) * $y_grid}]
set die_width   [snap [expr {$core_area / ($die_height - 2 * $margin) + 2 * $margin}] $x_grid]
set core_x0     $margin
set core_y0     $margin

puts [format "outline: cells %.1f um2, core %.2f x %.2f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}] \
  $die_width $die_height \
  [expr {100 * $cell_area / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]
