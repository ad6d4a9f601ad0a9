# =============================================================================
# scan_trace.tcl : chain lengths and polarity from the netlist
# =============================================================================

set platform $env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeregfile_64x64.lef
foreach netlist $env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $env(SCAN_LEVEL)

set block  [ord::get_db_block]
set out    $env(SCAN_OUT)
set problems {}

# =============================================================================
# Netlist walk
# =============================================================================

proc is_scan_cell {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Driver of a net, as {kind object}: a port, a cell output or nothing
proc driver {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list cell $iterm]
    }
  }
  if {[llength $found] != 1} {
    return [list none [llength $found]]
  }
  return [lindex $found 0]
}

# Source of a scan input: the scan cell or port behind buffers, inverters
# and lock-up latches, with the number of inverters and of latches passed.
# A lock-up latch passes its bit unchanged in the low phase of its clock,
# so it adds neither an inversion nor a shift cycle.
proc source {net} {
  set inversions 0
  set latches 0
  while {1} {
    if {$net eq "NULL"} {
      return [list open "" $inversions $latches]
    }
    lassign [driver $net] kind object
    switch $kind {
      port {
        return [list port [$object getName] $inversions $latches]
      }
      none {
        return [list open "[$net getName] has $object drivers" $inversions $latches]
      }
    }
    set inst [$object getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_scan_cell $inst] && [[$object getMTerm] getName] eq "QN"} {
      return [list cell $inst $inversions $latches]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master_name]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[regexp {^DLLx[0-9]+_ASAP7_75t_} $master_name] && [[$object getMTerm] getName] eq "Q"} {
      set net [[$inst findITerm D] getNet]
      incr latches
    } else {
      return [list open "[$inst getName] ($master_name)" $inversions $latches]
    }
  }
}

# Root of a cell's clock, through buffers, inverters and clock gates. The
# result is kept for each clock net, because a root net has thousands of
# pins to search for its driver.
proc clock_root {inst} {
  global clock_roots
  set net [[$inst findITerm CLK] getNet]
  set leaf $net
  if {[dict exists $clock_roots $leaf]} {
    return [dict get $clock_roots $leaf]
  }
  while {$net ne "NULL"} {
    lassign [driver $net] kind object
    if {$kind ne "cell"} {
      break
    }
    set driver_inst [$object getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$driver_inst findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  set root [expr {$net eq "NULL" ? "open" : [$net getName]}]
  dict set clock_roots $leaf $root
  return $root
}

# =============================================================================
# Chains
# =============================================================================

set clock_roots {}
set scan_cells 0
foreach inst [$block getInsts] {
  if {[is_scan_cell $inst]} {
    incr scan_cells
  }
}

set chains 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
  incr chains
}

# Each chain is walked back from its scan_out port to the port it starts at
set on_chain {}
set lengths {}
set polarities {}
set latch_counts {}
set report [open $out/chains.txt w]
puts $report [format "%-6s %-7s %-9s %-8s %-22s %s" chain length inverted latches clock last]
for {set index 0} {$index < $chains} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set inversions 0
  set latches 0
  set last ""
  set clocks {}
  while {1} {
    lassign [source $net] kind object passed crossed
    incr inversions $passed
    incr latches $crossed
    if {$kind ne "cell"} {
      break
    }
    if {[dict exists $on_chain $object]} {
      set kind loop
      break
    }
    dict set on_chain $object $index
    if {$last eq ""} {
      set last [$object getName]
    }
    incr length
    incr inversions
    set clock [clock_root $object]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$object findITerm SI] getNet]
  }

  switch $kind {
    port {
      if {$object ne "scan_in\[$index\]"} {
        lappend problems "chain $index starts at $object"
      }
    }
    loop {
      lappend problems "chain $index runs into [$object getName] a second time"
    }
    default {
      lappend problems "chain $index is broken after $length cells at $object"
    }
  }
  if {[llength $clocks] > 1} {
    lappend problems "chain $index has cells on [join $clocks {, }]"
  }
  if {[string match *stage1* $last]} {
    lappend problems "chain $index ends on synchronizer stage $last"
  }
  lappend lengths $length
  lappend polarities [expr {$inversions % 2}]
  lappend latch_counts $latches
  puts $report [format "%-6d %-7d %-9d %-8d %-22s %s" $index $length [expr {$inversions % 2}] $latches [join $clocks ,] $last]
}
close $report

set missing [expr {$scan_cells - [dict size $on_chain]}]
if {$missing != 0} {
  lappend problems "$missing of $scan_cells scan cells are on no chain"
}

# =============================================================================
# Testbench parameters
# =============================================================================

set header [open $out/scan_chains.svh w]
puts $header "localparam int CHAINS = $chains;\n"
puts $header "function automatic int chain_length(int chain);"
puts $header "  case (chain)"
foreach length $lengths index [lsearch -all $lengths *] {
  puts $header [format "    %-3s return %d;" $index: $length]
}
puts $header "    default: return 0;\n  endcase\nendfunction\n"
puts $header "function automatic bit chain_inverted(int chain);"
puts $header "  case (chain)"
foreach polarity $polarities index [lsearch -all $polarities *] {
  puts $header [format "    %-3s return 1'b%d;" $index: $polarity]
}
puts $header "    default: return 1'b0;\n  endcase\nendfunction"
close $header

# Design instance: scan ports driven, resets released, other inputs low
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
  dict set directions $name [$bterm getIoType]
}
set connections {}
foreach name [lsort [dict keys $widths]] {
  if {[dict get $directions $name] eq "INPUT"} {
    switch -glob $name {
      scan_clk  { set value scan_clk }
      scan_in   { set value scan_in }
      scan_mode { set value "1'b1" }
      scan_en   { set value "1'b1" }
      *rst*_n   { set value "'1" }
      default   { set value "'0" }
    }
  } elseif {$name eq "scan_out"} {
    set value scan_out
  } else {
    set value ""
  }
  lappend connections "    .$name ($value)"
}
set instance [open $out/scan_design.svh w]
puts $instance "$env(SCAN_LEVEL) u_design ("
puts $instance [join $connections ",\n"]
puts $instance ");"
close $instance

# Empty models for taps, fill and decaps, in case a netlist keeps them
set physical [open $out/physical_cells.v w]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set inputs {}
  set drives 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } else {
      set drives 1
    }
  }
  if {!$drives} {
    puts $physical "module [$master getName] ([join $inputs {, }]);"
    foreach input $inputs {
      puts $physical "  input $input;"
    }
    puts $physical "endmodule\n"
  }
}
close $physical

# =============================================================================
# Verdict
# =============================================================================

puts "scan: $chains chains, $scan_cells scan cells, lengths $lengths, inverted $polarities, lock-up latches $latch_counts"
foreach problem $problems {
  puts "TRACE FAIL $problem"
}
if {[llength $problems] == 0} {
  puts "TRACE PASS"
}
