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

# Each host subchannel faces its own half of the SRAM columns and of the
# partition stack: subchannel 0 north, subchannel 1 south. Within a half,
# bits 64k to 64k+63 of the read and write data sit beside the SRAM row of
# slice k, which holds those bits of the read data. Left to the pin placer
# with the cells not yet placed, the 1,300 host pins packed at two tracks
# into 100 um about the die's middle, and the router left about 650
# violations in one 8 x 8 um spot at their southern end (run top-route-7).
set middle [expr {$die_height / 2}]
proc macro_centre_y {block name} {
  set box [[$block findInst $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}
}
set west_host {}
foreach subchannel {0 1} {
  set fifo u_read_fifo[expr {2 * $subchannel}]
  set pitch [expr {abs([macro_centre_y $block $fifo.u_slice0.u_macro] - [macro_centre_y $block $fifo.u_slice1.u_macro])}]
  for {set slice 0} {$slice < 5} {incr slice} {
    set centre [macro_centre_y $block $fifo.u_slice$slice.u_macro]
    set y0 [expr {max($centre - $pitch / 2, 0)}]
    set y1 [expr {min($centre + $pitch / 2, $die_height)}]
    set names {}
    for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
      lappend names host${subchannel}_rdata\[$bit\] host${subchannel}_wdata\[$bit\]
    }
    set_io_pin_constraint -pin_names $names -region left:$y0-$y1
    lappend west_host {*}$names
  }
}
set host_control {}
foreach name [lsearch -all -inline -glob [dict get $edges west] host*] {
  if {$name ni $west_host} {
    lappend host_control $name
  }
}
set control_north [lsearch -all -inline -glob $host_control host0_*]
set control_south [lsearch -all -inline -glob $host_control host1_*]
set west_rest [lsearch -all -inline -not -glob [dict get $edges west] host*]
set_io_pin_constraint -pin_names $control_north -region left:$middle-*
set_io_pin_constraint -pin_names $control_south -region left:0-$middle
set_io_pin_constraint -pin_names $west_rest     -region left:*

# Ring and scan pins stay west of the partition stack, over the top's own
# region, whose logic they feed
set north_x1 [expr {[tcl::mathfunc::min {*}[lmap {rank box} $rank_boxes { lindex $box 0 }]] - 1}]
set_io_pin_constraint -pin_names [dict get $edges north] -region top:[expr {$core_x0 + 1}]-$north_x1
foreach rank {0 1 2 3} {
  lassign [dict get $rank_boxes $rank] x0 y0 x1 y1
  set_io_pin_constraint -pin_names [dict get $edges rank$rank] -region right:[expr {$y0 + 1}]-[expr {$y1 - 1}]
}
set_io_pin_constraint -pin_names [dict get $edges loop_east] -region right:*
# Two tracks between pins: at one track, the router could not reach
# neighbouring host pins on M4 and M6 at the west edge (shorts) nor the
# scan and ring pins on M5 at the north edge (spacing) in 57 iterations of
# the run top-groute-3. The west edge has about 5,600 places at two
# tracks for its 1,645 pins.
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
