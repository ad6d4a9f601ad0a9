# =============================================================================
# scan_stitch.tcl : chains by clock domain and location
# =============================================================================

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The register that a synchronizer's first stage feeds, through buffers
# and inverters only
proc next_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master_name [[$load getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV)} $master_name]} {
        lappend nets [output_net $load]
      } else {
        error "scan: synchronizer stage [$inst getName] also feeds [$load getName]"
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: synchronizer stage [$inst getName] feeds [llength $found] registers"
  }
  return [lindex $found 0]
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set scan_cells {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_cells $inst 1
  }
}

# =============================================================================
# Domains
# =============================================================================

set domain_of {}
dict for {clock indices} $chains {
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![dict exists $scan_cells $inst]} {
      continue
    }
    if {[dict exists $domain_of $inst]} {
      error "scan: [$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
    }
    dict set domain_of $inst $clock
  }
}
if {[dict size $domain_of] != [dict size $scan_cells]} {
  error "scan: [expr {[dict size $scan_cells] - [dict size $domain_of]}] scan cells have no functional clock"
}

# =============================================================================
# Order
# =============================================================================

# Serpentine through 5 um stripes, with every synchronizer's second stage
# right behind its first, so no chain ends on a first stage and a first
# stage feeds only its own second stage
set stripe [expr {5 * $dbu}]
set stitched {}
dict for {clock indices} $chains {
  set members {}
  set followers {}
  dict for {inst clock_name} $domain_of {
    if {$clock_name ne $clock} {
      continue
    }
    lappend members $inst
    if {[string match *stage1* [$inst getName]]} {
      dict set followers $inst [next_stage $inst]
    }
  }
  set seconds [dict values $followers]

  set keyed {}
  foreach inst $members {
    if {$inst in $seconds} {
      continue
    }
    lassign [centre $inst] x y
    set band [expr {$y / $stripe}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set units {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    if {[dict exists $followers $inst]} {
      lappend units [list $inst [dict get $followers $inst]]
    } else {
      lappend units [list $inst]
    }
  }

  # Equal shares of the domain's units, one chain each
  set count [llength $indices]
  set total [llength $units]
  foreach index $indices part [lsearch -all $indices *] {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    dict set stitched $index [concat {*}[lrange $units $first $last]]
  }
}

# =============================================================================
# Stitch
# =============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
dict for {index cells} $stitched {
  # Chain input
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $port connect $net
  }

  foreach inst $cells {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_$index\_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }

  # Chain output: the port buffer, or the port where buffer_ports left a
  # constant alone, takes the last QN, and the tie cell that held it goes
  set port [$block findBTerm "scan_out\[$index\]"]
  set buffer ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne ""} {
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  } else {
    set tie_net [$port getNet]
    $port disconnect
    $port connect $net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $index of [llength $cells] cells, [dict get $domain_of [lindex $cells 0]]"
}
