# =============================================================================
# check_scan_select.tcl : every chain input reaches only scan inputs that
# scan_en deselects
# =============================================================================
#
# Proof for the func-mode false paths from the partitions' chain inputs in
# the top's constraints. From each scan_in port, through buffers and
# inverters only, every load must be either the SI pin of a scan
# flip-flop (SDFH, whose next state is SE ? SI : D in its Liberty function)
# whose SE pin scan_en drives through buffers and an even number of
# inverters, or a partition's scan_in pin whose scan_en pin is driven the
# same way. With scan_en at 0, as func holds it, no chain input can then
# reach the next state of any register. The partition's own database is
# checked by a second run of this script, from its own ports.
#
# Usage: SCAN_SELECT_DB=final.odb [SCAN_SELECT_FAULT=1]
#        openroad -no_init -exit scripts/check_scan_select.tcl
# With SCAN_SELECT_FAULT=1 the first scan cell of the first chain has its SE
# pin moved to the chain's input net in memory, and the check must fail.
# Prints SCAN SELECT PASS or SCAN SELECT FAIL and exits 0 or 1.

proc fail {message} {
  puts "SCAN SELECT FAIL: $message"
  exit 1
}

if {![info exists ::env(SCAN_SELECT_DB)] || ![file exists $::env(SCAN_SELECT_DB)]} {
  fail "no database given in SCAN_SELECT_DB"
}
read_db $::env(SCAN_SELECT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(SCAN_SELECT_DB) holds no block"
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}
proc is_inverter {master_name} {
  return [regexp {^INV} $master_name]
}

# Loads of a net, followed through buffers and inverters: a list of
# {iterm parity} pairs, parity 1 after an odd number of inverters
proc loads_of {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current parity
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_buffer $master_name] || [is_inverter $master_name]} {
        set next_parity [expr {$parity ^ [is_inverter $master_name]}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $next_parity]
          }
        }
      } else {
        lappend loads [list $iterm $parity]
      }
    }
  }
  return $loads
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

# Nets that carry scan_en at its own polarity
set scan_en_net [port_net scan_en]
set true_nets [dict create [$scan_en_net getName] 1]
set queue [list [list $scan_en_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item current parity
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![is_buffer $master_name] && ![is_inverter $master_name]} {
      continue
    }
    set next_parity [expr {$parity ^ [is_inverter $master_name]}]
    foreach out [$inst getITerms] {
      set out_net [$out getNet]
      if {[$out isOutputSignal] && $out_net ne "NULL" && ![dict exists $true_nets [$out_net getName]]} {
        if {$next_parity == 0} {
          dict set true_nets [$out_net getName] 1
        } else {
          dict set true_nets [$out_net getName] 0
        }
        lappend queue [list $out_net $next_parity]
      }
    }
  }
}

proc driven_by_scan_en {iterm} {
  global true_nets
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set name [[$iterm getNet] getName]
  return [expr {[dict exists $true_nets $name] && [dict get $true_nets $name] == 1}]
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  fail "no scan_in port"
}

if {[info exists ::env(SCAN_SELECT_FAULT)] && $::env(SCAN_SELECT_FAULT) eq "1"} {
  set first [lindex $chains 0]
  set input_net [port_net "scan_in\[$first\]"]
  set moved 0
  foreach load [loads_of $input_net] {
    set iterm [lindex $load 0]
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $input_net
      puts "scan_select: fault: SE of [$inst getName] moved to the net of scan_in\[$first\]"
      set moved 1
      break
    }
  }
  if {!$moved} {
    fail "fault: chain $first has no scan cell at its input"
  }
}

set bad {}
set scan_cells 0
set partition_pins 0
foreach index $chains {
  set loads [loads_of [port_net "scan_in\[$index\]"]]
  if {[llength $loads] == 0} {
    lappend bad "scan_in\[$index\] has no load"
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master_name] && $pin eq "SI"} {
      if {![driven_by_scan_en [$inst findITerm SE]]} {
        lappend bad "scan_in\[$index\] reaches SI of [$inst getName], whose SE scan_en does not drive"
      }
      incr scan_cells
    } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} {
      if {![driven_by_scan_en [$inst findITerm scan_en]]} {
        lappend bad "scan_in\[$index\] reaches [$inst getName]/$pin, whose scan_en pin scan_en does not drive"
      }
      incr partition_pins
    } else {
      lappend bad "scan_in\[$index\] reaches [$inst getName]/$pin ($master_name)"
    }
  }
}

puts "scan_select: [llength $chains] chain inputs, $scan_cells scan inputs of scan cells and $partition_pins partition chain pins as loads"
if {[llength $bad]} {
  foreach line [lrange $bad 0 19] {
    puts "scan_select: $line"
  }
  fail "[llength $bad] chain input loads are not deselected by scan_en"
}
puts "SCAN SELECT PASS"
exit 0
