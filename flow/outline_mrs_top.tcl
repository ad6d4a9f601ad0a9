# =============================================================================
# outline_mrs_top.tcl : top outline from its own area and the stack
# =============================================================================

set rank_master [[ord::get_db] findMaster mrs_rank]
set rank_width  [expr {[$rank_master getWidth] / double($dbu)}]
set rank_height [expr {[$rank_master getHeight] / double($dbu)}]

# Regions, west to east: host strip, SRAM column, pin channel, SRAM
# column, logic, partition stack, east strip. An east strip of 2.8 um
# overflowed global routing by 1,166 at the DFI faces, where each port's
# buffer and the read data's hold buffers sit (run top-groute-4).
set host_strip  6.48
set sram_width  8.36
set sram_height 28.0
set pin_channel 4.32
set east_strip  5.616
set logic_min   9.0

# Partitions one grid step apart, so that the pins of facing north and
# south faces never abut, with half a step at either end of the stack
set rank_gap    $y_grid
set rank_pitch  [expr {$rank_height + $rank_gap}]
set core_height [expr {4 * $rank_height + 3 * $rank_gap + $y_grid}]
set die_height  [snap [expr {$core_height + 2 * $margin}] $y_grid]
set core_height [expr {$die_height - 2 * $margin}]

# Width from the top's own area at 52% of its region. The top's cells grew
# by 1.53 from synthesis to the routed database in run top-route-2, a sixth
# of that in hold buffers that the clock tree now avoids, and by 1.24 to
# placement here. Taps add about 1% of the region.
set utilization 0.52
set growth      1.35
set rank_area   [expr {4 * $rank_width * $rank_height}]
set own_area    [expr {$cell_area * $growth + $sram_area}]
set region_area [expr {$own_area / $utilization}]
set area_width  [expr {($region_area + $rank_area) / $core_height}]
set region_width [expr {$host_strip + 2 * $sram_width + $pin_channel + 4 * $halo_x + $logic_min + $rank_width + $east_strip}]
set die_width   [snap [expr {max($area_width, $region_width) + 2 * $margin}] $x_grid]
set core_width  [expr {$die_width - 2 * $margin}]
set core_x0     $margin
set core_y0     $margin

set top_area [expr {$core_width * $core_height - $rank_area}]
puts [format "outline: width by area %.2f um, by regions %.2f um" $area_width $region_width]
puts [format "outline: die %.3f x %.3f um (%.0f um2), partitions %.3f x %.3f um, top utilization %.1f%% at synthesis, %.1f%% expected" \
  $die_width $die_height [expr {$die_width * $die_height}] $rank_width $rank_height \
  [expr {100 * ($cell_area + $sram_area) / $top_area}] [expr {100 * $own_area / $top_area}]]
