# =============================================================================
# scan_break.tcl : copy of a database with one scan chain fault
# =============================================================================

read_db $env(SCAN_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# Cells of a chain from its scan_out port back, through buffers, inverters
# and lock-up latches
proc chain_cells {index} {
  global block
  set cells {}
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match SDFH* $master_name]} {
      lappend cells $driver
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^DLLx[0-9]+_ASAP7_75t_} $master_name]} {
      set net [[$driver findITerm D] getNet]
    } else {
      break
    }
  }
  return $cells
}

proc middle_cell {index} {
  set cells [chain_cells $index]
  if {[llength $cells] < 3} {
    error "scan_break: chain $index has [llength $cells] cells"
  }
  return [lindex $cells [expr {[llength $cells] / 2}]]
}

# Tie cell next to a victim, driving a new net
proc tie_low {victim} {
  global block db
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_break_tie]
  set box [$victim getBBox]
  $tie setLocation [$box xMin] [$box yMin]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_break_low]
  [$tie findITerm L] connect $net
  return $net
}

# Every fault sits at the middle cell of its chain
switch $env(SCAN_FAULT) {
  tie {
    set victim [middle_cell 3]
    set si [$victim findITerm SI]
    $si disconnect
    $si connect [tie_low $victim]
    puts "scan_break: SI of [$victim getName] in chain 3 tied low"
  }
  swap {
    set first  [[middle_cell 2] findITerm SI]
    set second [[middle_cell 3] findITerm SI]
    set first_net  [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "scan_break: SI of [[$first getInst] getName] (chain 2) and [[$second getInst] getName] (chain 3) swapped"
  }
  latch {
    # A lock-up latch whose clock is held high never opens, so its chain
    # shifts nothing past it
    set victim ""
    foreach inst [$block getInsts] {
      if {[regexp {^DLLx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
        set victim $inst
        break
      }
    }
    if {$victim eq ""} {
      error "scan_break: no lock-up latch"
    }
    set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] scan_break_tie]
    set box [$victim getBBox]
    $tie setLocation [$box xMin] [$box yMin]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_break_high]
    [$tie findITerm H] connect $net
    set clock [$victim findITerm CLK]
    $clock disconnect
    $clock connect $net
    puts "scan_break: clock of lock-up latch [$victim getName] held high"
  }
  enable {
    # The chain stays whole in the netlist, but this cell loads D in shift
    set victim [middle_cell 3]
    set se [$victim findITerm SE]
    $se disconnect
    $se connect [tie_low $victim]
    puts "scan_break: SE of [$victim getName] in chain 3 tied low"
  }
  default {
    error "scan_break: unknown fault $env(SCAN_FAULT)"
  }
}

write_db $env(SCAN_BROKEN)
