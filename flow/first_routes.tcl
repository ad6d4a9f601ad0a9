# =============================================================================
# first_routes.tcl : clock and crossing nets routed alone, then merged
# =============================================================================

# At the top, global route's congestion iterations rip up and reroute the
# nets through overflowing gcells, and they lengthened the SRAM clock
# tree's trunk beside the SRAM column: its root net took 66.5 fF where
# the straight route takes about 37, and the SRAMs then clocked up to 162
# ps late (hold -162.2 ps at their write data, run top-route-5). The same
# iterations took the loopback outputs, which cross the partitions on M6
# with no row to buffer them, from about 180 um to up to 370 um, with
# slews up to 718 ps. These nets are therefore routed first, alone, in a
# session of their own (a second global route in one session stops with
# GRT-0226), and their routes replace those of the full route, which GRT
# then keeps through its incremental routes. On the clock nets alone, a
# three-iteration test read hold at the SRAM write data from -25.2 ps to
# +2.6 ps so (run top-route-6).
#
# Run as a script, this file routes those nets of $build/$MRS_FIRST_DB and
# writes their segments to $build/first_routes.seg. Sourced, it gives the
# procedures that merge them into the full route.

# Clock nets, and the nets from the loopback's last stage to the buffers of
# the loopback_out ports
proc first_net_names {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
      lappend names [$net getName]
    }
  }
  foreach bterm [$block getBTerms] {
    if {![string match {loopback_out*} [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend names [[$input getNet] getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Segments by net from a file of write_global_route_segments: a net's name
# on a line of its own, then its segments between lines "(" and ")"
proc read_route_segments {file} {
  set channel [open $file]
  set result [dict create]
  set name ""
  set previous ""
  while {[gets $channel line] >= 0} {
    if {$line eq "("} {
      set name $previous
      dict set result $name ""
    } elseif {$line eq ")"} {
      set name ""
    } elseif {$name ne ""} {
      dict append result $name "$line\n"
    }
    set previous $line
  }
  close $channel
  return $result
}

proc first_routes_list {} {
  global build
  set channel [open $build/first_routes.nets]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}

# One list, taken before any route, serves both sessions: taken again after
# the full route, it held the port net core_clk as a clock net, which the
# session of its own had not routed (run top-route-6)

# Starts the session of these nets beside the full route, on the
# database as it stands before any route
proc start_first_routes {block} {
  global build root
  file delete -force $build/first_routes.seg $build/logs/first_routes.log
  set names [first_net_names $block]
  if {[llength $names] == 0} {
    stop_stage "first routes: no nets to route first"
  }
  set channel [open $build/first_routes.nets w]
  puts $channel [join $names "\n"]
  close $channel
  write_db $build/global_route_placed.odb
  set command [list env MRS_FIRST_DB=global_route_placed.odb openroad -no_init \
    -threads $::env(MRS_THREADS) -exit $root/flow/first_routes.tcl]
  exec {*}$command > $build/logs/first_routes.log 2>@1 &
}

# Waits for that session, then puts its routes in place
# of those of the full route. Fails unless the session ended with its
# closing line and every one of its nets has a route in both.
proc merge_first_routes {pid block} {
  global build
  while {[file exists /proc/$pid/stat]} {
    set channel [open /proc/$pid/stat]
    set state [lindex [read $channel] 2]
    close $channel
    if {$state eq "Z"} {
      break
    }
    after 5000
  }
  set channel [open $build/logs/first_routes.log]
  set log [read $channel]
  close $channel
  if {![regexp {first routes: [0-9]+ nets routed alone} $log] || ![file exists $build/first_routes.seg]} {
    stop_stage "first routes: the session of the first nets did not finish, see logs/first_routes.log"
  }
  write_global_route_segments $build/global_route_full.seg
  set routes [read_route_segments $build/global_route_full.seg]
  set firsts [read_route_segments $build/first_routes.seg]
  set names [first_routes_list]
  foreach name $names {
    if {![dict exists $firsts $name]} {
      stop_stage "first routes: no route of net $name in the session of the first nets"
    }
    if {![dict exists $routes $name]} {
      stop_stage "first routes: net $name has no route in the full route"
    }
    dict set routes $name [dict get $firsts $name]
  }
  set channel [open $build/global_route_merged.seg w]
  dict for {name body} $routes {
    puts -nonewline $channel "$name\n(\n$body)\n"
  }
  close $channel
  read_global_route_segments $build/global_route_merged.seg
  puts "first routes: [llength $names] nets of [dict size $routes] take the routes of the session of the first nets"
}

# As a script: the first nets alone
if {[info exists ::env(MRS_FIRST_DB)]} {
  source $::env(MRS_ROOT)/flow/common.tcl
  read_libraries
  read_db $build/$::env(MRS_FIRST_DB)
  set block [ord::get_db_block]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-M3 0.3
  set_global_routing_layer_adjustment M4-$top_layer 0.2
  pin_access
  set names [first_routes_list]
  set_nets_to_route $names
  global_route -congestion_iterations 3 -allow_congestion
  write_global_route_segments $build/first_routes.seg
  puts "first routes: [llength $names] nets routed alone"
}
