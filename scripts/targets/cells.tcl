# =============================================================================
# cells.tcl : utilization, hold-buffer area and SLVT share
# =============================================================================

source [file join [file dirname [info script]] verdicts.tcl]

run_checks {
  set block [open_database]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "the database has no rows"
  }

  set cells [logic_cells $block]
  if {[llength $cells] == 0} {
    error "the database holds no standard cells"
  }
  set cell_area 0.0
  foreach inst $cells {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^(CORE_WELLTAP|ENDCAP)} [[$inst getMaster] getType]]} {
      set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
  }

  # ===========================================================================
  # Utilization
  # ===========================================================================

  # The partition counts its own cells, taps included, over its core. The
  # top counts its own cells and SRAMs over its core less the partitions'
  # footprints.
  set sram_area 0.0
  set footprints 0.0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] eq "mrs_rank"} {
      set box [$inst getBBox]
      set footprints [expr {$footprints + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      incr partitions
    } else {
      set sram_area [expr {$sram_area + [master_area $master]}]
    }
  }
  if {$level eq "mrs_top" && $partitions != 4} {
    error "found $partitions partitions, expected 4"
  }
  set utilization [expr {100 * ($cell_area + $tap_area + $sram_area) / ($core_area - $footprints)}]
  set target [dict get {mrs_rank 58 mrs_top 52} $level]
  verdict utilization_pct [expr {$utilization >= $target}] [format %.1f $utilization] ">=$target"

  # ===========================================================================
  # Hold buffers
  # ===========================================================================

  # repair_timing -hold names its buffers holdN. ECO delay cells take the
  # same prefix, and ASAP7's own hold buffers (HB*) count whatever their
  # name. Taps stay out of the standard-cell area here, so that the top's
  # many taps do not dilute the share.
  set hold_area 0.0
  set hold_count 0
  foreach inst $cells {
    if {[regexp {(^|/)hold[^/]*$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
      set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
      incr hold_count
    }
  }
  set share [expr {100 * $hold_area / $cell_area}]
  set limit [dict get {mrs_rank 8 mrs_top 10} $level]
  verdict hold_buffer_area_pct [expr {$share < $limit}] [format %.2f $share] "<$limit"

  # ===========================================================================
  # SLVT
  # ===========================================================================

  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / [llength $cells]}]
  verdict slvt_cells_pct [expr {$share <= 25}] [format %.2f $share] "<=25"

  puts [format "  %d cells, %.1f um2, taps %.1f um2, SRAMs %.1f um2; core %.1f um2 less %.1f um2 of partitions" \
    [llength $cells] $cell_area $tap_area $sram_area $core_area $footprints]
  puts [format "  %d hold buffers, %.1f um2; %d SLVT cells" $hold_count $hold_area $slvt]
}
