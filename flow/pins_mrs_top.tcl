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
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks
