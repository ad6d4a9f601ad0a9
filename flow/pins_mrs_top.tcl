# =============================================================================
# pins_mrs_top.tcl : top pins by interface edge
# =============================================================================

# Host, core clock and loopback input west, each partition's DFI and read
# clock east beside it, loopback output east, ring and scan north
set edges {west {} north {} loop_east {} rank0 {} rank1 {} rank2 {} rank3 {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp -matchvar match -- $name {
    {^(dfi|rd_clk|rd_rst)([0-3])} { dict lappend edges rank[lindex $match 2] $name }
    {^loopback_out}               { dict lappend edges loop_east $name }
    {^(ring_|scan_)}              { dict lappend edges north $name }
    default                       { dict lappend edges west $name }
  }
}

set_io_pin_constraint -pin_names [dict get $edges west]  -region left:*
set_io_pin_constraint -pin_names [dict get $edges north] -region top:*
foreach rank {0 1 2 3} {
  lassign [dict get $rank_boxes $rank] x0 y0 x1 y1
  set_io_pin_constraint -pin_names [dict get $edges rank$rank] -region right:[expr {$y0 + 1}]-[expr {$y1 - 1}]
}
set_io_pin_constraint -pin_names [dict get $edges loop_east] -region right:*
# Two tracks between pins: at one track, the router could not reach
# neighbouring host pins on M4 and M6 at the west edge (shorts) nor the
# scan and ring pins on M5 at the north edge (spacing) in 57 iterations of
# the run top-groute-3. The west edge still has about 5,900 places at two
# tracks for its host pins.
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
