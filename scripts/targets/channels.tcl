# =============================================================================
# channels.tcl : width of the plain channels of the top floorplan
# =============================================================================

source [file join [file dirname [info script]] verdicts.tcl]

run_checks {
  set block [open_database]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  # ===========================================================================
  # Hard objects
  # ===========================================================================

  # Each partition is one object. The SRAMs form one block, each macro
  # widened on its pin side by the 4 um pin channel that belongs to it, so
  # that a channel is measured beyond the pin channels.
  set pin_channel [expr {round(4.0 * $dbu)}]
  set objects {}
  set sram_box {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$master getName] eq "mrs_rank"} {
      dict set objects [$inst getName] [list $x0 $y0 $x1 $y1]
      continue
    }

    # Pin side: the edge nearest to the mean of the signal pins
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr pins
    }
    if {$pins == 0} {
      error "macro [$inst getName] has no signal pins"
    }
    set mean_x [expr {$sum_x / $pins}]
    set mean_y [expr {$sum_y / $pins}]
    set side [lindex [lsort -real -index 1 [list \
      [list west  [expr {$mean_x - $x0}]] [list east  [expr {$x1 - $mean_x}]] \
      [list south [expr {$mean_y - $y0}]] [list north [expr {$y1 - $mean_y}]]]] 0 0]
    switch $side {
      west  { set x0 [expr {$x0 - $pin_channel}] }
      east  { set x1 [expr {$x1 + $pin_channel}] }
      south { set y0 [expr {$y0 - $pin_channel}] }
      north { set y1 [expr {$y1 + $pin_channel}] }
    }
    if {$sram_box eq ""} {
      set sram_box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $sram_box bx0 by0 bx1 by1
      set sram_box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
  }
  if {$sram_box ne ""} {
    dict set objects sram_block $sram_box
  }
  if {[dict size $objects] == 0} {
    error "the floorplan has no partition or macro"
  }

  # ===========================================================================
  # Channels
  # ===========================================================================

  # Each face of an object looks outwards to the nearest object or to the
  # core edge. A stretch of free space that is at least twice as long as it
  # is wide is a channel. Anything squarer is a region of the floorplan,
  # such as the top logic north and south of the SRAM block.
  #
  # Face geometry by direction: the index of the face coordinate in a box,
  # the index of the facing coordinate, the outward sign and the indices of
  # the interval along the face
  set faces {
    east  {2 0  1 1 3}
    west  {0 2 -1 1 3}
    north {3 1  1 0 2}
    south {1 3 -1 0 2}
  }
  set channels {}
  dict for {name box} $objects {
    dict for {direction geometry} $faces {
      lassign $geometry face_index facing_index sign low_index high_index
      set face [lindex $box $face_index]
      set low  [lindex $box $low_index]
      set high [lindex $box $high_index]

      # Objects beyond the face that overlap it along its length
      set beyond {}
      set breaks [list $low $high]
      dict for {other other_box} $objects {
        if {$other eq $name} {
          continue
        }
        set gap [expr {$sign * ([lindex $other_box $facing_index] - $face)}]
        set other_low  [lindex $other_box $low_index]
        set other_high [lindex $other_box $high_index]
        if {$gap < 0 || $other_high <= $low || $other_low >= $high} {
          continue
        }
        lappend beyond [list $other $gap $other_low $other_high]
        lappend breaks [expr {max($low, $other_low)}] [expr {min($high, $other_high)}]
      }
      set edge_gap [expr {$sign * ([lindex $core_box $face_index] - $face)}]

      # Nearest obstacle along each piece of the face, merged into stretches
      set stretches {}
      set breaks [lsort -integer -unique $breaks]
      foreach start [lrange $breaks 0 end-1] end [lrange $breaks 1 end] {
        set target core_edge
        set width $edge_gap
        foreach entry $beyond {
          lassign $entry other gap other_low other_high
          if {$other_low <= $start && $other_high >= $end && $gap < $width} {
            set target $other
            set width $gap
          }
        }
        if {[llength $stretches] && [lindex $stretches end 0] eq $target && [lindex $stretches end 1] == $width} {
          lset stretches end 2 [expr {[lindex $stretches end 2] + $end - $start}]
        } else {
          lappend stretches [list $target $width [expr {$end - $start}]]
        }
      }
      foreach stretch $stretches {
        lassign $stretch target width length
        if {$width > 0 && $length >= 2 * $width} {
          set key [lsort [list $name $target]]
          dict set channels [list {*}$key $width] [list $name $direction $target $width $length]
        }
      }
    }
  }
  if {[dict size $channels] == 0} {
    error "no channel found between [dict keys $objects]"
  }

  set widest 0
  foreach channel [lsort -index 3 -integer -decreasing [dict values $channels]] {
    lassign $channel name direction target width length
    puts [format "  channel %-12s %-6s to %-12s %7.2f um wide, %7.2f um long" \
      $name $direction $target [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
    set widest [expr {max($widest, $width)}]
  }
  set widest [expr {double($widest) / $dbu}]
  verdict plain_channel_um [expr {$widest <= 12.0}] [format %.2f $widest] "<=12"
}
