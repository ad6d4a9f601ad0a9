# =============================================================================
# eco.tcl : setup repair on the routed database by threshold swaps alone
# =============================================================================

# ASAP7's L, R and SL flavours of a cell share its outline and pin shapes
# (their LEFs differ only in the threshold layer's name), so swapping the
# flavour leaves every routed wire valid and needs no routing. The stage
# allows nothing else: a buffer, a resize to another drive or a pin swap
# would need new wires, which the detailed router laid again over the whole
# partition in the first ECO of run rank-route-2 (713,171 violations).
# Hold misses are left to the global-route stage's margins.

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/route.odb
set block [ord::get_db_block]
read_constraints 1
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Parasitics of the routed wires, extracted in a session of their own
# (flow/extract.tcl): extraction drops the router's patches from the
# database in memory, and an ECO database written after it lost six of
# them, which left 16 nets open at sign-off.
read_spef $build/route.spef
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Cells and their connections before the swaps
proc cell_key {master} {
  # A master's name without its flavour, and its outline
  list [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}] [$master getWidth] [$master getHeight]
}
set before {}
set flavours {}
foreach inst [$block getInsts] {
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
  dict set before [$inst getName] [list [cell_key [$inst getMaster]] [$inst getLocation] $pins]
  dict set flavours [$inst getName] [[$inst getMaster] getName]
}

# The router's incremental mode must be open for the resizer to change a
# routed cell; it is closed without routing, since nothing is re-routed
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# The guard below is seen to fail on a copy where one cell is also given
# another drive strength (make eco-fault)
if {[info exists ::env(MRS_ECO_FAULT)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
      $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
      break
    }
  }
}

# Every cell must keep its place, outline, pins and nets
set swapped 0
set broken {}
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
  set now [list [cell_key [$inst getMaster]] [$inst getLocation] $pins]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend broken $name
  } elseif {[dict get $flavours $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
if {$count != [dict size $before]} {
  lappend broken "cell count $count against [dict size $before]"
}
if {[llength $broken]} {
  stop_stage "eco: [llength $broken] cells changed more than their flavour: [lrange $broken 0 4]"
}

puts "eco: $swapped cells swapped to another threshold flavour, nothing else changed"
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/eco.odb
