# =============================================================================
# cts_mrs_top.tcl : top clock trunks and trees, then repair
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl
source $::env(MRS_ROOT)/scripts/targets/clock_sinks.tcl

read_libraries
read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_constraints
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# =============================================================================
# Placement helpers
# =============================================================================

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    stop_stage "no cell $name"
  }
  return $found
}

proc pin_point {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc centre {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}

# A point inside a partition or an SRAM moves 1 um past its nearest edge,
# so that legalisation moves the buffer no further than that
proc free_point {point} {
  global block dbu
  lassign $point x y
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
                    [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  set die [$block getCoreArea]
  set x [expr {max([$die xMin] / double($dbu) + 1, min([$die xMax] / double($dbu) - 1, $x))}]
  set y [expr {max([$die yMin] / double($dbu) + 1, min([$die yMax] / double($dbu) - 1, $y))}]
  list $x $y
}

# A clock buffer at a point, from a net, with a new clock net of its own.
# The net takes a suffix, since a Verilog module cannot hold a cell and a
# net of one name (core_clk_hub stopped every netlist read of run
# signoff-top-2).
proc clock_buffer {name cell point input} {
  global block dbu
  set inst [odb::dbInst_create $block [master $cell] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign [free_point $point] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers every 120 um from a point to another, x first; the last net
proc clock_line {name cell from to input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil($length / 120.0)) - 1)}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set walked [expr {$length * $index / ($count + 1)}]
    if {$walked <= abs($x1 - $x0)} {
      set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $walked}] $y0]
    } else {
      set point [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($walked - abs($x1 - $x0))}]]
    }
    set net [clock_buffer ${name}_$index $cell $point $net]
  }
  return $net
}

# Balanced tree over pins by splitting them along the longer side, a
# buffer at the centre of each group and one buffer to every leaf of up to
# leaf_size pins. ways gives the number of groups at each level, the last
# for every level below.
proc clock_fork {name pins input {spine_x ""} {leaf_size 2} {ways 2} {cell BUFx12_ASAP7_75t_L}} {
  set points [lmap iterm $pins { pin_point $iterm }]
  set point [centre $points]
  if {$spine_x ne "" && [llength $pins] > 2} {
    set point [list $spine_x [lindex $point 1]]
  }
  set net [clock_buffer $name $cell $point $input]
  if {[llength $pins] <= $leaf_size} {
    foreach iterm $pins {
      $iterm connect $net
    }
    return $net
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -indices [lmap point $points { lindex $point $axis }]]
  set count [llength $pins]
  set parts [expr {min([lindex $ways 0], $count)}]
  set below [expr {[llength $ways] > 1 ? [lrange $ways 1 end] : $ways}]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    clock_fork ${name}_$part [lmap index [lrange $order $first $last] { lindex $pins $index }] $net $spine_x $leaf_size $below $cell
  }
  return $net
}

proc remove_buffers {names} {
  global block
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# =============================================================================
# Timing helpers
# =============================================================================

# Late arrival of a rising clock at a pin at the slow corner, in ps
proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# Late arrival of a rising clock at a pin at one corner, in ps
proc corner_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> name] && $name eq $corner} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    stop_stage "no $corner clock arrival at [get_full_name $pin]"
  }
  tcl::mathfunc::max {*}$found
}

# Clock pins of the top's own registers on a clock: SRAMs, partitions,
# clock gates and the registers clocked early on purpose aside
set early_registers {}
proc top_register_pins {clock} {
  global early_registers
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    set inst [$pin instance]
    if {[[$inst cell] name] in {mrs_rank fakeregfile_64x64} || [dict exists $early_registers [get_full_name $pin]]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

proc midpoint {values} {
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc refresh_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# =============================================================================
# Sinks off the port nets
# =============================================================================

# The tree builder would hang the partitions on a macro tree of its own and
# delay the registers to them. Their clock pins are taken off here, and the
# trunks to them are built after the register trees.
set partitions [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mrs_rank" ? [$inst getName] : [continue]}
}]]
#
# ring_clk is taken off as well: the tree builder's H-tree over its five
# sinks left 117 ps between u_rank0's and u_rank3's ring clock pins, with
# up to 250 ps of slew at a pin (run top-route-8). Buffers that placement's
# design repair had put on a net to a partition pin lose their loads with
# it and go.
set partition_pins {}
foreach port {core_clk scan_clk ring_clk} {
  dict set partition_pins $port [lmap name $partitions { [$block findInst $name] findITerm $port }]
  foreach iterm [dict get $partition_pins $port] {
    set net [$iterm getNet]
    $iterm disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      puts "cts: [$driver getName] removed, its loads were the partitions' $port pins"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }
}

# =============================================================================
# Clock muxes
# =============================================================================

# Synthesis shares one inverter and one AND gate of scan_mode and scan_clk
# between both muxes, and their long wires reached 710 ps of slew at the
# core mux (run signoff-top-1). Each mux gets copies of its own beside it.
# The muxes come from synthesis as AO21x1, which took 107 ps to drive the
# root buffer, and become strong LVT cells.
set muxes {}
set shared {}
foreach {name port} {core_clock core_clk ring_clock ring_clk} {
  set net [$block findNet $name]
  set mux ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq ""} {
    stop_stage "no driver of $name"
  }
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] {x2_ASAP7_75t_L} strong
  $mux swapMaster [master $strong]
  set functional ""
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $port} {
      set functional [[$iterm getMTerm] getName]
    }
  }
  dict set muxes $name [list $mux $port $functional]

  foreach iterm [$mux getITerms] {
    set input [$iterm getNet]
    if {![$iterm isInputSignal] || $input eq "NULL" || [$input getName] eq $port} {
      continue
    }
    set driver ""
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set copy [odb::dbInst_create $block [$driver getMaster] ${name}_select_[[$iterm getMTerm] getName]]
    set output [odb::dbNet_create $block ${name}_select_[[$iterm getMTerm] getName]_out]
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
      } elseif {[$term isOutputSignal]} {
        [$copy findITerm [[$term getMTerm] getName]] connect $output
      }
    }
    $iterm disconnect
    $iterm connect $output
    lassign [$mux getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set shared [$driver getName] $driver
  }
}
dict for {name driver} $shared {
  set output ""
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal]} {
      set output [$term getNet]
    }
  }
  if {$output ne "" && [llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
  }
}

# scan_clk now reaches the partitions and one AND gate at each mux
set scan_gates {}
foreach iterm [[$block findNet scan_clk] getITerms] {
  lappend scan_gates $iterm
  $iterm disconnect
}

# =============================================================================
# SRAMs and host input registers
# =============================================================================

# The SRAMs get a tree of their own once the register tree is built
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

# Registers that capture the host and loopback inputs through buffers alone
set host_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(host[0-9]_(cmd_valid|cmd_frame|wdata_valid|wdata)|loopback_in)} [$bterm getName]]} {
    continue
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        dict set host_registers [$inst getName] [$inst findITerm CLK]
      }
    }
  }
}

# So is the next stage where it follows through buffers and inverters
# alone (the loopback second stage and the partition frame bits): clocked
# with the mean, it missed hold by up to 35 ps from the early stage, where
# its own outputs had 67 to 119 ps of hold to spare
set queue {}
dict for {name iterm} $host_registers {
  foreach output {Q QN} {
    set pin [[$block findInst $name] findITerm $output]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend queue [$pin getNet]
    }
  }
}
set next_stage {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $host_registers [$inst getName]]} {
      continue
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      dict set next_stage [$inst getName] [$inst findITerm CLK]
    }
  }
}
puts "cts: [dict size $host_registers] host input registers, [dict size $next_stage] in the stage after them"
set host_registers [dict merge $host_registers $next_stage]

# They are clocked early on purpose, from a tree of their own, so their
# clock pins stay off the register trees (architecture, section 6.2)
set host_pins [dict values $host_registers]
foreach iterm $host_pins {
  if {[[$iterm getNet] getName] ne "core_clock"} {
    stop_stage "host register [[$iterm getInst] getName] is clocked by [[$iterm getNet] getName], not the core mux"
  }
  dict set early_registers [get_full_name [get_pins "[[$iterm getInst] getName]/CLK"]] 1
  $iterm disconnect
}

# =============================================================================
# Register trees
# =============================================================================

# BUFx12 on M5 wires keeps the insertion delay low. The tree builder
# sizes its clusters itself: with clusters fixed at 20 sinks and 40 um, its
# leftover clusters spanned up to 105 um (half perimeter), and a leaf net
# of 83 um gave 87.9 ps of clock slew at typical against 60 (run
# signoff-top-3); sized by the builder, the widest leaf spans 69 um with 6
# sinks and no register clock pin exceeds 34 ps on placement estimates.
repair_clock_inverters
clock_tree_synthesis \
  -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# The main register tree's root buffers, which a delay line will feed
set main_loads {}
foreach iterm [[$block findNet core_clock] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend main_loads $iterm
  }
}

# The host and loopback input registers stand in the host strip. Their
# tree halves the strip, then splits each half four ways a level down to
# leaves of up to 32 registers, under a root on the mux output. A buffer
# stage takes about 35 ps at SS, and halving alone took seven stages, as
# slow as the main tree. Splitting the whole strip four ways spread the
# registers over 35 ps at SS, since the root's wire reached the outer
# groups later.
set host_root_point [centre [lmap iterm $host_pins { pin_point $iterm }]]
clock_fork core_clock_host $host_pins [$block findNet core_clock] "" 32 {2 4} BUFx16f_ASAP7_75t_L

# Nets below a root that reach a cell of a kind, found through buffers, so
# that gated branches stay out. The tree builder's dummy loads are
# inverters.
proc find_leaves {root pattern} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp $pattern $cell]} {
        dict set leaves [$net getName] $net
      }
    }
  }
  return $leaves
}

# =============================================================================
# Trunk to the partitions
# =============================================================================

# The port drives one root buffer, and a line of buffers takes the clock to
# a hub at the centre of the four partition clock pins. From the hub, a
# balanced tree gives the pins equal arrival, and a line of delay buffers
# feeds the mux, sized below so that the top's registers meet the
# partitions' registers.
lassign [dict get $muxes core_clock] core_mux port functional
set core_port [[$block findBTerm core_clk] getNet]
set mux_input [$core_mux findITerm $functional]
set net [$mux_input getNet]
$mux_input disconnect

# Buffers that the tree builder left between the port and the mux go
while {$net ne $core_port && [llength [$net getITerms]] == 1} {
  set driver [[lindex [$net getITerms] 0] getInst]
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $input
}
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
set port_point [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
set hub_point [centre [lmap iterm [dict get $partition_pins core_clk] { pin_point $iterm }]]
set port_root [clock_buffer core_clk_root BUFx12_ASAP7_75t_L $port_point $core_port]
set line [clock_line core_clk_trunk BUFx12_ASAP7_75t_L $port_point $hub_point $port_root]
set hub [clock_fork core_clk_hub [dict get $partition_pins core_clk] $line]
$mux_input connect $hub

# The same for ring_clk: a root at the port, a line of buffers to a hub,
# a balanced fork to the four partition ring clock pins, and the mux fed
# from the hub through delay buffers sized below. The pins sit mid-way
# along the partitions' north faces, so that the centre of two of them
# lies inside a partition: clock_fork's pair buffer, moved to the nearest
# face, stood beside one pin and 77 um from the other, 30 ps apart at 104
# ps of slew (first try of this tree). So every buffer of this fork stands
# on a spine 4 um west of the stack, outside the loopback column's region:
# the hub at the pins' centre, a buffer at the centre of each pair, and a
# leaf at each pin's height, whose wire runs east along the gap above its
# partition.
lassign [dict get $muxes ring_clock] ring_mux ring_port ring_functional
set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_input [$ring_mux findITerm $ring_functional]
set net [$ring_input getNet]
$ring_input disconnect
while {$net ne $ring_port_net && [llength [$net getITerms]] == 1} {
  set driver [[lindex [$net getITerms] 0] getInst]
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $input
}
lassign [[$block findBTerm ring_clk] getFirstPinLocation] found x y
set ring_port_point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
set ring_spine_x [expr {[tcl::mathfunc::min {*}[lmap name $partitions { [[$block findInst $name] getBBox] xMin }]] / double($dbu) - 4.0}]
set ring_pin_ys [lmap iterm [dict get $partition_pins ring_clk] { lindex [pin_point $iterm] 1 }]
set ring_hub_point [list $ring_spine_x [mean $ring_pin_ys]]
set ring_root [clock_buffer ring_clk_root BUFx12_ASAP7_75t_L $ring_port_point $ring_port_net]
set line [clock_line ring_clk_trunk BUFx12_ASAP7_75t_L $ring_port_point $ring_hub_point $ring_root]
set ring_hub [clock_buffer ring_clk_hub BUFx12_ASAP7_75t_L $ring_hub_point $line]
foreach pair {{0 1} {2 3}} {
  set pair_pins [lmap index $pair { lindex [dict get $partition_pins ring_clk] $index }]
  set pair_y [mean [lmap index $pair { lindex $ring_pin_ys $index }]]
  set pair_net [clock_buffer ring_clk_hub_[join $pair _] BUFx12_ASAP7_75t_L [list $ring_spine_x $pair_y] $ring_hub]
  foreach index $pair iterm $pair_pins {
    set leaf [clock_buffer ring_clk_leaf_$index BUFx12_ASAP7_75t_L [list $ring_spine_x [lindex $ring_pin_ys $index]] $pair_net]
    $iterm connect $leaf
  }
}
$ring_input connect $ring_hub

# =============================================================================
# Scan clock tree
# =============================================================================

# The same trunk shape for scan_clk, to the partitions' scan clock pins,
# and a line to the AND gate at each mux. A line of delay buffers at each
# mux, sized below, lets scan_clk arrive there with the functional clock.
set scan_port [[$block findBTerm scan_clk] getNet]
lassign [[$block findBTerm scan_clk] getFirstPinLocation] found x y
set scan_point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
set scan_root [clock_buffer scan_clk_root BUFx12_ASAP7_75t_L $scan_point $scan_port]
set scan_centre [centre [lmap iterm [dict get $partition_pins scan_clk] { pin_point $iterm }]]
set line [clock_line scan_clk_trunk BUFx12_ASAP7_75t_L $scan_point $scan_centre $scan_root]
clock_fork scan_clk_hub [dict get $partition_pins scan_clk] $line
set scan_branches {}
foreach iterm $scan_gates {
  if {[[[$iterm getInst] getMaster] getName] eq "mrs_rank"} {
    continue
  }
  set name [[$iterm getInst] getName]
  set point [pin_point $iterm]
  set net [clock_line ${name}_scan BUFx12_ASAP7_75t_L $scan_point $point $scan_root]
  $iterm connect $net
  lappend scan_branches [list $iterm $net $point]
}


# =============================================================================
# Netlist helpers
# =============================================================================

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# =============================================================================
# Delay lines
# =============================================================================

# Delay buffers between a net and its loads, spread between two points, as
# many as bring the extra delay that a measure asks for nearest zero
proc delay_line {name input loads from to measure {step 20.0}} {
  set names {}
  set last {}
  for {set round 1} {$round <= 5} {incr round} {
    refresh_timing
    set wanted [uplevel #0 $measure]
    if {[llength $last]} {
      lassign $last last_count last_wanted
      if {[llength $names] != $last_count} {
        set step [expr {max(5.0, ($last_wanted - $wanted) / ([llength $names] - $last_count))}]
      }
    }
    set count [expr {max(0, [llength $names] + round($wanted / $step))}]
    puts [format "cts: %s round %d, %d buffers, %.1f ps to add" $name $round [llength $names] $wanted]
    if {$count == [llength $names]} {
      break
    }
    set last [list [llength $names] $wanted]
    remove_buffers $names
    set names {}
    foreach load $loads {
      $load disconnect
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / ($count + 1)}]
      lappend names ${name}_$index
      set net [clock_buffer ${name}_$index BUFx4_ASAP7_75t_L \
        [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]] $net]
    }
    foreach load $loads {
      $load connect $net
    }
  }
  return [llength $names]
}

# Each partition's registers arrive at its clock pin plus the delay inside,
# which its timing view gives without derates. The late derate turns it
# into the late arrival that skew counts.
set inside [dict get [internal_latency $rank_views/mrs_rank_slow.lib] core_clk]
set derate [lindex [timing_derates] 1]
proc partition_span {} {
  global partitions inside derate
  set early {}
  set late {}
  foreach name $partitions {
    set pin [arrival [get_pins $name/core_clk]]
    lappend early [expr {$pin + $derate * [lindex $inside 0]}]
    lappend late  [expr {$pin + $derate * [lindex $inside 1]}]
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}
proc balanced_span {} {
  set values [lmap pin [top_register_pins core_clk] { arrival $pin }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
set ring_inside [dict get [internal_latency $rank_views/mrs_rank_slow.lib] ring_clk]
proc ring_gap {} {
  global partitions ring_inside derate
  set early {}
  set late {}
  foreach name $partitions {
    set pin [arrival [get_pins $name/ring_clk]]
    lappend early [expr {$pin + $derate * [lindex $ring_inside 0]}]
    lappend late  [expr {$pin + $derate * [lindex $ring_inside 1]}]
  }
  set registers [lmap pin [top_register_pins ring_clk] { arrival $pin }]
  puts [format "cts: top ring registers %.1f to %.1f ps, partition ring registers %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0 - [midpoint $registers]}
}
proc register_gap {} {
  set registers [balanced_span]
  set inside [partition_span]
  puts [format "cts: top registers %.1f to %.1f ps, partition registers %.1f to %.1f ps" {*}$registers {*}$inside]
  expr {[midpoint $inside] - [midpoint $registers]}
}

# Registers behind each clock gate of the read FIFOs, whose subtree the
# tree builder did not balance against the free tree (they came about
# 100 ps early), meet the free registers by a line of delay buffers ahead
# of the gate
proc gated_pins {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}
proc gated_gap {name} {
  global block gates
  set free {}
  set gated {}
  dict for {other pins} $gates {
    foreach pin $pins {
      lappend gated [arrival $pin]
    }
  }
  foreach pin [top_register_pins core_clk] {
    lappend free [arrival $pin]
  }
  set free [lmap value $free { expr {$value in $gated ? [continue] : $value} }]
  set own [lmap pin [dict get $gates $name] { arrival $pin }]
  expr {[midpoint $free] - [midpoint $own]}
}
set gates {}
dict for {name leaf} [find_leaves [$block findNet core_clock] {^ICG}] {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict set gates [[$iterm getInst] getName] [gated_pins [$iterm getInst]]
    }
  }
}
dict for {name pins} $gates {
  if {![llength $pins]} {
    continue
  }
  set gate [$block findInst $name]
  set clock [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  delay_line ${name}_delay [$clock getNet] $clock $point $point [list gated_gap $name]
}

# The SRAMs get a balanced tree of their own from the mux. Hung on the
# register tree, they had loaded its upper nets and spread its registers
# by 70 ps.
#
# Its trunk, every fork above the leaves, stands in a spine 1 um east of the
# eastern SRAM column, and each leaf beside its SRAM's clock pins. With the
# trunk in the pin channel between the columns, where the SRAMs' pins take
# the layers, global route detoured its 75 um nets by some 500 um, and the
# SRAMs clocked about 540 ps late (hold -421.6 ps at their write data, run
# top-route-4).
#
# The SRAM tree is built before the delay line below sizes the register
# gap: built after it, its load on the mux output made the top's registers
# arrive 18 ps later than the line had set, 20 to 30 ps behind the
# partitions' (first try of this flow, as in run top-route-8).
set sram_east 0
foreach iterm $sram_pins {
  set sram_east [expr {max($sram_east, [[[$iterm getInst] getBBox] xMax] / double($dbu))}]
}
clock_fork core_clock_sram $sram_pins [$block findNet core_clock] [expr {$sram_east + 1.0}] 2 {2 10} BUFx16f_ASAP7_75t_L

# The midpoint of the top's balanced registers meets the midpoint of the
# partitions' registers
set mux_point [list [expr {[lindex [$core_mux getLocation] 0] / double($dbu)}] [expr {[lindex [$core_mux getLocation] 1] / double($dbu)}]]
set count [delay_line core_clock_delay $hub $mux_input $hub_point $mux_point register_gap]

# =============================================================================
# Scheduled offsets
# =============================================================================

# The host and loopback input registers and the SRAMs are clocked early by
# offsets sized at FF, where the hold uncertainty stays 8 ps while the
# trees run about twice as fast as at SS. Each offset is set by the group's
# least early sink. The early registers are a third of the top's, so the
# mean that the port budgets count from moves by a third of the offset,
# and the host inputs need about 44 ps at FF against a 31 ps miss; the
# SRAMs need 34 ps for their 50 ps hold. No sink may lead by more than
# 105 ps at SS, 15 ps inside the specification's 120.
set host_offset_ff 44.0
set sram_offset_ff 34.0
set offset_bound_ss 105.0
set sram_clock_pins [lmap iterm $sram_pins { sta_pin $iterm }]
set host_clock_pins [lmap iterm $host_pins { sta_pin $iterm }]
proc fast_mean {pins} {
  mean [lmap pin $pins { corner_arrival $pin fast }]
}
# How far the least early sink of a group arrives ahead of the balanced
# registers' mean at FF
proc early_by {pins} {
  set reference [fast_mean [top_register_pins core_clk]]
  expr {$reference - [tcl::mathfunc::max {*}[lmap pin $pins { corner_arrival $pin fast }]]}
}
# How far the earliest sink of a group leads that mean at SS
proc earliest_by {pins} {
  set reference [mean [lmap pin [top_register_pins core_clk] { arrival $pin }]]
  expr {$reference - [tcl::mathfunc::min {*}[lmap pin $pins { arrival $pin }]]}
}
# Delay to add ahead of a group: down to its offset at FF, or to the bound
# at SS where the group spreads wider than the two allow
proc early_excess {pins offset} {
  global offset_bound_ss
  expr {max([early_by $pins] - $offset, [earliest_by $pins] - $offset_bound_ss)}
}

# A delay line after the mux feeds the main tree, so that both early trees
# can be set ahead of it; the line ahead of the mux then shrinks by as much
proc early_room {} {
  global host_clock_pins sram_clock_pins host_offset_ff sram_offset_ff
  expr {max($host_offset_ff - [early_by $host_clock_pins], $sram_offset_ff - [early_by $sram_clock_pins]) + 4.0}
}
refresh_timing
puts [format "cts: before the main line, host input registers %.1f ps early at FF, SRAMs %.1f ps" \
  [early_by $host_clock_pins] [early_by $sram_clock_pins]]
set main_point [centre [lmap iterm $main_loads { pin_point $iterm }]]
delay_line core_clock_main [$block findNet core_clock] $main_loads $mux_point $main_point early_room 16.0
set names {}
for {set index 1} {$index <= $count} {incr index} {
  lappend names core_clock_delay_$index
}
remove_buffers $names
set count [delay_line core_clock_delay $hub $mux_input $hub_point $mux_point register_gap]
if {[register_gap] < -20} {
  stop_stage "the top's registers arrive after the partitions' without delay"
}

# Each early tree then takes the delay that leaves its offset at FF
set host_root [[$block findInst core_clock_host] findITerm A]
delay_line core_clock_host_delay [$block findNet core_clock] [list $host_root] $mux_point $host_root_point \
  {early_excess $host_clock_pins $host_offset_ff} 16.0
set sram_root [[$block findInst core_clock_sram] findITerm A]
set sram_root_point [pin_point $sram_root]
delay_line core_clock_sram_delay [$block findNet core_clock] [list $sram_root] $mux_point $sram_root_point \
  {early_excess $sram_clock_pins $sram_offset_ff} 16.0
# A delay buffer moves a group by about 16 ps at FF and 35 at SS, too
# coarse for the bound at SS. The root of a group that still leads by more
# takes weaker cells, a few ps at a step, until it is within the bound.
foreach {group_root pins} [list core_clock_host $host_clock_pins core_clock_sram $sram_clock_pins] {
  set inst [$block findInst $group_root]
  foreach cell {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
    refresh_timing
    if {[earliest_by $pins] <= $offset_bound_ss} {
      break
    }
    $inst swapMaster [master $cell]
    puts [format "cts: %s becomes %s" $group_root $cell]
  }
}
refresh_timing
puts [format "cts: least early at FF, host input registers %.1f ps, SRAMs %.1f ps" [early_by $host_clock_pins] [early_by $sram_clock_pins]]
if {[register_gap] < -20} {
  stop_stage "the top's registers arrive after the partitions' once the early trees are set"
}

# =============================================================================
# The partitions' mean
# =============================================================================

# The partitions' registers outnumber the top's about seven to one, so the
# mean of every register of the hierarchy, from which flat timing counts
# the port budgets and measures the offsets, is theirs. Balanced by
# midpoints against the view's earliest and latest register, which the
# view gives without the slew at the partition's clock pin, the top's
# registers came about 35 ps ahead of the partitions' mean: the host group
# then led the hierarchy's balanced mean by 142.8 ps (run top-route-12).
# So the line ahead of the mux, which moves every tree of the top alike
# and keeps the offsets, is sized once more, until the mean of the top's
# balanced registers meets the partitions' mean, each register counted
# midway between its early and late arrival as sign-off counts it. The
# partition's mean and register count at its port's slew come from its
# own database (flow/clock_mean.tcl).
#
# Meeting the top's own mean, early groups included, with the hierarchy's
# mean instead would put the top's balanced registers about 60 ps after
# the partitions' at SS: on the partition's views after its tree that took
# two more delay buffers, 92.8 ps of skew through the hierarchy before
# routing and 195 more hold buffers at the clock-tree stage (first try of
# this stage). The top's own mean stays ahead of the hierarchy's by about
# a third of the early offset; the flow times the core_clk inputs with a
# margin for it (constraints/mrs_top.sdc).
proc read_clock_means {corner} {
  global rank_views
  set file $rank_views/mrs_rank_clock_$corner.tsv
  if {![file readable $file]} {
    stop_stage "the partition's clock means $file cannot be read"
  }
  set channel [open $file]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5 || [lindex $fields 0] ne $corner || [lindex $fields 1] ne "core_clk"} {
      stop_stage "unexpected line in $file: $line"
    }
    lappend rows [lrange $fields 2 4]
  }
  close $channel
  if {[llength $rows] < 2} {
    stop_stage "$file gives fewer than two slews"
  }
  lsort -real -index 0 $rows
}
set clock_means [dict create slow [read_clock_means slow] fast [read_clock_means fast]]
set rank_registers [lindex [dict get $clock_means slow] 0 1]

# The partition's mean latency at a port slew, linear between the rows
proc inner_mean {corner slew} {
  global clock_means
  set rows [dict get $clock_means $corner]
  set last [expr {[llength $rows] - 1}]
  for {set index 0} {$index < $last} {incr index} {
    lassign [lindex $rows $index] s0 count m0
    lassign [lindex $rows [expr {$index + 1}]] s1 count m1
    if {$slew <= $s1 || $index == $last - 1} {
      return [expr {$m0 + ($m1 - $m0) * ($slew - $s0) / double($s1 - $s0)}]
    }
  }
}

# Early or late arrival of a rising clock at a pin at one corner, in ps
proc side_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> name] && $name eq $corner} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    stop_stage "no $corner $side clock arrival at [get_full_name $pin]"
  }
  tcl::mathfunc::$side {*}$found
}
proc middle_arrival {pin corner} {
  expr {([side_arrival $pin $corner min] + [side_arrival $pin $corner max]) / 2.0}
}

# The partitions' mean, from each partition's clock pin and its mean at
# that pin's slew; the top's balanced registers' mean; the top's own mean,
# early groups included, as its port budgets count it; and the mean of the
# hierarchy, as flat timing counts it
proc clock_means {corner} {
  global partitions rank_registers
  set inside {}
  foreach name $partitions {
    set pin [get_pins $name/core_clk]
    set slew [get_property $pin [dict get {slow slew_max_rise fast slew_min_rise} $corner]]
    lappend inside [expr {[middle_arrival $pin $corner] + [inner_mean $corner $slew]}]
  }
  set balanced [mean [lmap pin [top_register_pins core_clk] { middle_arrival $pin $corner }]]
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict exists $means $corner]} {
    stop_stage "no $corner mean of the top's registers"
  }
  set count [dict size $pins]
  set own [sta::time_sta_ui [dict get $means $corner]]
  set hierarchy [expr {($count * $own + $rank_registers * [tcl::mathop::+ {*}$inside]) \
    / ($count + [llength $partitions] * $rank_registers)}]
  list [mean $inside] $balanced $own $hierarchy
}

# The latest clock pin of the top's balanced registers at SS must leave
# room under the specification's 600 ps of insertion for routing and for
# the lock-up latches: on the partition's views after its tree, the latest
# register came 22 ps later once routed than at this stage, and a DLLx1
# lock-up latch opens on the falling edge, which the BUFx12 tree delivers
# 44 ps after the rising one at SS (629.0 ps, first try of this stage)
set insertion_cap 534.0
proc latest_register {} {
  tcl::mathfunc::max {*}[lmap pin [top_register_pins core_clk] { arrival $pin }]
}
proc partition_gap {} {
  global insertion_cap
  lassign [clock_means slow] inside balanced own hierarchy
  set room [expr {$insertion_cap - [latest_register]}]
  puts [format "cts: partitions' mean %.1f ps, top's balanced registers %.1f ps at SS; %.1f ps to the insertion cap" \
    $inside $balanced $room]
  expr {min($inside - $balanced, $room)}
}
set names {}
for {set index 1} {$index <= $count} {incr index} {
  lappend names core_clock_delay_$index
}
remove_buffers $names
set count [delay_line core_clock_delay $hub $mux_input $hub_point $mux_point partition_gap]
# A buffer of the line moves the top's registers by about 33 ps at SS, and
# left them 15.3 ps after the partitions' mean (first try of this stage):
# the line's last buffer takes the drive that leaves the means nearest
if {$count > 0} {
  set last [$block findInst core_clock_delay_$count]
  set best {}
  foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
    $last swapMaster [master $cell]
    refresh_timing
    set gap [partition_gap]
    if {![llength $best] || abs($gap) < abs([lindex $best 1])} {
      set best [list $cell $gap]
    }
  }
  $last swapMaster [master [lindex $best 0]]
  puts [format "cts: core_clock_delay_%d becomes %s, %.1f ps from the partitions' mean" $count {*}$best]
}
refresh_timing
foreach corner {slow fast} {
  lassign [clock_means $corner] partitions_mean balanced_mean own_mean hierarchy_mean
  puts [format "cts: at %s, partitions' mean %.1f ps, top's balanced registers %.1f ps, top's own mean %.1f ps, hierarchy %.1f ps" \
    $corner $partitions_mean $balanced_mean $own_mean $hierarchy_mean]
}
puts [format "cts: latest balanced register %.1f ps at SS" [latest_register]]

# The top's ring registers meet the partitions' ring registers alike
set ring_mux_point [list [expr {[lindex [$ring_mux getLocation] 0] / double($dbu)}] [expr {[lindex [$ring_mux getLocation] 1] / double($dbu)}]]
delay_line ring_clock_delay $ring_hub $ring_input $ring_hub_point $ring_mux_point ring_gap
if {[ring_gap] < -20} {
  stop_stage "the top's ring registers arrive after the partitions' without delay"
}


# scan_clk meets the functional clock at each mux, less the AND gate
foreach branch $scan_branches {
  lassign $branch iterm net point
  regexp {^(.*)_select_} [[$iterm getInst] getName] -> name
  lassign [dict get $muxes $name] mux port functional
  set measure [format {expr {[arrival [get_pins {%s}]] - [arrival [get_pins {%s}]] - 15.0}} \
    "[$mux getName]/$functional" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  delay_line ${name}_scan_delay $net $iterm $point $point $measure
}

# =============================================================================
# Trees built
# =============================================================================

set_propagated_clock [all_clocks]
refresh_timing

# Chains by clock leaf, with a lock-up latch wherever a chain leaves a tree
# or an offset group: placement stitched them by location, and each step
# from an early register to one clocked with the mean missed hold in shift
source $root/flow/scan_order_mrs_top.tcl
set tree_roots [dict create core_clock core core_clock_host_out host ring_clock ring]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set tree_roots [[[$inst findITerm GCLK] getNet] getName] [regsub {\..*} [$inst getName] {}]
  }
}
order_chains_by_leaf $block $tree_roots
refresh_timing

report_clock_skew -digits 1
set balanced [lmap pin [top_register_pins core_clk] { arrival $pin }]
set reference [mean $balanced]
puts [format "cts: balanced registers %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$balanced] [tcl::mathfunc::max {*}$balanced] $reference]
puts [format "cts: partition registers %.1f to %.1f ps" {*}[partition_span]]
set fast_reference [fast_mean [top_register_pins core_clk]]
foreach {group pins} [list host $host_clock_pins sram $sram_clock_pins] {
  set slow [lmap pin $pins { expr {[arrival $pin] - $reference} }]
  set fast [lmap pin $pins { expr {[corner_arrival $pin fast] - $fast_reference} }]
  puts [format "cts: %s offsets %.1f to %.1f ps at SS, %.1f to %.1f ps at FF, %d sinks" $group \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] [llength $pins]]
}
write_db $build/cts_tree.odb
if {[info exists ::env(MRS_TREE_ONLY)]} {
  report_clock_latency -digits 1
  exit
}

# Port budgets again, now from the tree's mean arrival
read_constraints 1
set_propagated_clock [all_clocks]

# The loopback outputs' crossing wires, which repair leaves alone, get the
# kit's strongest inverter, INVx13, in place of placement's INVx6: that
# left 45 of them within 20 ps of the slew limit on the routed wires, and 20
# found no room in the loopback column to grow there (run top-route-9). The
# column's rows hold a register and its INVx13 side by side (see
# flow/macros_mrs_top.tcl), and the detailed placement below makes room.
set grown 0
foreach bterm [$block getBTerms] {
  if {![string match {loopback_out*} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach driver [[[[$iterm getInst] findITerm A] getNet] getITerms] {
      if {[$driver isOutputSignal] && [regexp {^INVx[0-9]+_ASAP7_75t_} [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] swapMaster [master INVx13_ASAP7_75t_L]
        incr grown
      }
    }
  }
}
if {$grown != 256} {
  stop_stage "found $grown inverters on the 256 loopback crossing wires"
}
puts "cts: $grown loopback crossing inverters set to INVx13"

if {[catch {detailed_placement} message]} {
  stop_stage "detailed placement after the clock tree: $message"
}

# =============================================================================
# Repair
# =============================================================================

# Hold buffers may be the kit's delay cells, whose delay for their area is
# larger than a buffer's: the DFI read data must wait out the partition's
# read-clock tree. Setup repair never uses them.
# The resizer leaves nets under case analysis alone, and scan_mode, held at
# 0, runs from the north edge to both muxes and every partition. It is
# lifted for the design repair alone, so that scan_mode gets its buffers.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization [max_utilization 80]
unset_dont_use [get_lib_cells HB*]
# A margin of 6 ps, where the partition keeps 12: the top's host inputs sit
# within 5 to 15 ps of hold once clocked early, and 12 ps put a buffer on
# each of 419 of them (run top-cts-2). The hold ECO after routing times
# each mode and corner as sign-off does and takes what routing costs.
repair_timing -hold -hold_margin 6 -max_buffer_percent 30 -max_utilization [max_utilization 85]
set_dont_use [get_lib_cells HB*]
if {[catch {detailed_placement} message]} {
  stop_stage "detailed placement after repair: $message"
}
global_connect
if {[catch {check_placement -verbose} message]} {
  stop_stage "check_placement: $message"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# No non-default rules on the clock nets: global routing could not clear
# its overflow at the top and dropped the rules one net at a time, each
# drop restarting its 30 congestion iterations (run top-route-3)
set rules_removed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_removed
  }
}
puts "cts: non-default rules removed from $rules_removed nets"

write_db $build/cts.odb
