# =============================================================================
# pins_mrs_rank.tcl : partition pins by interface face
# =============================================================================

# Top interface west, DFI and read clock east, ring and scan in from the
# north and out to the south, on M4 and M5 only
set faces {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp -- $name {
    {^(dfi_|rd_clk|rd_rst_n)}                          { dict lappend faces east  $name }
    {^(ring_in_|ring_clk|ring_rst_n|scan_in|scan_clk|scan_mode|scan_en)} { dict lappend faces north $name }
    {^(ring_out_|scan_out)}                            { dict lappend faces south $name }
    default                                            { dict lappend faces west  $name }
  }
}

set_io_pin_constraint -pin_names [dict get $faces west]  -region left:*
set_io_pin_constraint -pin_names [dict get $faces east]  -region right:*
set_io_pin_constraint -pin_names [dict get $faces north] -region top:*
set_io_pin_constraint -pin_names [dict get $faces south] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks
