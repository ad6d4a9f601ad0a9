# =============================================================================
# crossing_tracks.tcl : east-west tracks across the SRAM block
# =============================================================================

# A track crosses the block if no SRAM obstruction and no supply wire on its
# layer covers it anywhere between the block's west and east edges
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams $inst
  }
}
set x0 [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]]
set x1 [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMax }]]
set y0 [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] yMin }]]
set y1 [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] yMax }]]
set core [$block getCoreArea]

set report $build/reports/crossing_tracks.rpt
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [format "SRAM block %.2f to %.2f um east, %.2f to %.2f um north" \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
puts $channel [format "%-6s %10s %10s %10s" layer across north south]

set total_across 0
foreach layer_name {M2 M4 M6} {
  set layer [$tech findLayer $layer_name]

  # Blocked spans in y on this layer
  set spans {}
  foreach inst $srams {
    set origin_y [[$inst getBBox] yMin]
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        lappend spans [list [expr {$origin_y + [$obstruction yMin]}] [expr {$origin_y + [$obstruction yMax]}]]
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {[$wire xMin] < $x1 && [$wire xMax] > $x0 && [$wire getDX] > [$wire getDY]} {
          lappend spans [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]

  set across 0
  set north 0
  set south 0
  set grid [$block findTrackGrid $layer]
  foreach y [$grid getGridY] {
    if {$y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    set free 1
    foreach span $spans {
      if {[lindex $span 0] > $y} {
        break
      }
      if {$y <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    if {$y >= $y0 && $y <= $y1} {
      incr across
    } elseif {$y > $y1} {
      incr north
    } else {
      incr south
    }
  }
  incr total_across $across
  puts $channel [format "%-6s %10d %10d %10d" $layer_name $across $north $south]
}
puts $channel [format "%-6s %10d" total $total_across]
close $channel
puts [exec cat $report]
