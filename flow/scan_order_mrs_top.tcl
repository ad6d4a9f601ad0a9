# =============================================================================
# scan_order_mrs_top.tcl : top chains by clock leaf, with lock-up latches
# =============================================================================

# tree_roots maps the root net of each clock tree or offset group to its
# label. A scan cell belongs to the first listed net above its leaf.
proc order_chains_by_leaf {block tree_roots} {
  global chains
  set dbu [$block getDefUnits]

  set driver_of {{net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }}
  set centre_of {{inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }}
  # Position in a list of {item point} pairs of the point nearest to another
  set nearest {{from entries} {
    lassign $from x y
    set best 0
    set best_length Inf
    set position 0
    foreach entry $entries {
      lassign [lindex $entry 1] entry_x entry_y
      set length [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
      if {$length < $best_length} {
        set best $position
        set best_length $length
      }
      incr position
    }
    return $best
  }}
  # Late arrival of a clock's rising edge at a pin, in ps
  set clock_arrival {{pin clock} {
    set times {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+\s+\S+\s+\S+\s+(\S+)\s+\^\s+\(clock} [$path tag] -> name] && $name eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
    if {![llength $times]} {
      return ""
    }
    sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$times] - [[sta::find_clock $clock] time rise]}]
  }}
  set output_net {{block inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
    return $net
  }}

  # ===========================================================================
  # Scan cells by functional clock
  # ===========================================================================

  set scan_cells {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_cells $inst 1
    }
  }
  # The path iterators read arrivals only once a search has run
  set domain_of {}
  set arrival_of {}
  sta::worst_slack_cmd max
  dict for {clock indices} $chains {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $scan_cells $inst]} {
        continue
      }
      if {[dict exists $domain_of $inst] && [dict get $domain_of $inst] ne $clock} {
        stop_stage "scan order: [$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
      }
      set arrival [apply $clock_arrival $pin $clock]
      if {$arrival eq ""} {
        stop_stage "scan order: $clock does not reach [$inst getName]"
      }
      dict set domain_of $inst $clock
      dict set arrival_of $inst $arrival
    }
  }
  if {[dict size $domain_of] != [dict size $scan_cells]} {
    stop_stage "scan order: [expr {[dict size $scan_cells] - [dict size $domain_of]}] scan cells have no functional clock"
  }

  # ===========================================================================
  # Chain ends
  # ===========================================================================

  # Each chain keeps the net that feeds its first scan input, past any
  # buffers on the port side, and the pin or port that takes its last
  # output: the scan_out port, or the buffer in front of it that drives
  # nothing else
  set chain_inputs {}
  set chain_outputs {}
  dict for {clock indices} $chains {
    foreach index $indices {
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          break
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      if {$net eq "NULL"} {
        stop_stage "scan order: scan_in\[$index\] drives no net"
      }
      dict set chain_inputs $index $net

      set port [$block findBTerm "scan_out\[$index\]"]
      set sink $port
      set net [$port getNet]
      while {$net ne "NULL"} {
        set driver [apply $driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
          break
        }
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
      }
      dict set chain_outputs $index $sink
    }
  }

  # ===========================================================================
  # Leaves and groups
  # ===========================================================================

  # The walk passes buffers, inverters and clock gates, so that a gated
  # subtree whose own root is not listed joins the tree above it
  set group_of_leaf {}
  set leaf_of {}
  dict for {inst clock} $domain_of {
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaf_of $inst $leaf
    if {[dict exists $group_of_leaf $leaf]} {
      continue
    }
    set net $leaf
    while {![dict exists $tree_roots [$net getName]]} {
      set driver [apply $driver_of $net]
      if {$driver eq ""} {
        stop_stage "scan order: no listed tree root above [$leaf getName]"
      }
      set driver_inst [$driver getInst]
      set master_name [[$driver_inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master_name]} {
        set net [[$driver_inst findITerm A] getNet]
      } elseif {[string match ICG* $master_name]} {
        set net [[$driver_inst findITerm CLK] getNet]
      } else {
        stop_stage "scan order: [$leaf getName] reaches [$driver_inst getName] ($master_name) before a listed tree root"
      }
    }
    dict set group_of_leaf $leaf [dict get $tree_roots [$net getName]]
  }

  # ===========================================================================
  # Units
  # ===========================================================================

  # A synchronizer's second stage stays right behind its first, as the
  # stitch after placement keeps it, and no latch goes between them
  set followers {}
  dict for {inst clock} $domain_of {
    if {![string match *stage1* [$inst getName]]} {
      continue
    }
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
          lappend nets [[$load findITerm Y] getNet]
        }
      }
    }
    if {[llength $found] != 1} {
      stop_stage "scan order: synchronizer stage [$inst getName] feeds [llength $found] registers"
    }
    dict set followers $inst [lindex $found 0]
  }
  set seconds [dict values $followers]

  # ===========================================================================
  # Order
  # ===========================================================================

  # Groups run by mean clock arrival, the earliest first, so that the early
  # group leads its chain and the one risky step leaves it through a latch.
  # Within a group, the next leaf is the one nearest the last cell placed,
  # and within a leaf the next cell is the nearest one.
  set stitched {}
  dict for {clock indices} $chains {
    set leaves_of_group {}
    set units_of_leaf {}
    set arrivals {}
    dict for {inst clock_name} $domain_of {
      if {$clock_name ne $clock || $inst in $seconds} {
        continue
      }
      set leaf [dict get $leaf_of $inst]
      set group [dict get $group_of_leaf $leaf]
      if {![dict exists $units_of_leaf $leaf]} {
        dict lappend leaves_of_group $group $leaf
      }
      set unit [list $inst]
      if {[dict exists $followers $inst]} {
        lappend unit [dict get $followers $inst]
      }
      dict lappend units_of_leaf $leaf $unit
      dict lappend arrivals $group [dict get $arrival_of $inst]
    }
    set group_order {}
    foreach group [dict keys $leaves_of_group] {
      set values [dict get $arrivals $group]
      lappend group_order [list $group [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
    }
    set group_order [lsort -real -index 1 $group_order]

    set port_box [[lindex [[$block findBTerm "scan_in\[[lindex $indices 0]\]"] getBPins] 0] getBBox]
    set point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    set units {}
    foreach entry $group_order {
      set leaves {}
      foreach leaf [dict get $leaves_of_group [lindex $entry 0]] {
        set points [lmap unit [dict get $units_of_leaf $leaf] { apply $centre_of [lindex $unit 0] }]
        set count [llength $points]
        lappend leaves [list $leaf [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / $count}] \
                                         [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / $count}]]]
      }
      while {[llength $leaves]} {
        set best [apply $nearest $point $leaves]
        set leaf [lindex $leaves $best 0]
        set leaves [lreplace $leaves $best $best]
        set remaining [lmap unit [dict get $units_of_leaf $leaf] { list $unit [apply $centre_of [lindex $unit end]] }]
        while {[llength $remaining]} {
          set best [apply $nearest $point $remaining]
          lassign [lindex $remaining $best] unit point
          set remaining [lreplace $remaining $best $best]
          lappend units $unit
        }
      }
    }

    # Equal shares of the domain's units, one chain each, as the stitch
    # after placement cuts them
    set count [llength $indices]
    set total [llength $units]
    foreach index $indices part [lsearch -all $indices *] {
      set first [expr {$part * $total / $count}]
      set last  [expr {($part + 1) * $total / $count - 1}]
      dict set stitched $index [concat {*}[lrange $units $first $last]]
    }
    puts "scan order: $clock groups [join [lmap entry $group_order { format {%s %.1f ps} {*}$entry }] {, }]"
  }

  # ===========================================================================
  # Stitch
  # ===========================================================================

  # Every scan input is freed first. Nets that lose their last load go at
  # the end, with any buffer that fed only scan inputs.
  set freed {}
  dict for {inst clock} $domain_of {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      dict set freed [[$si getNet] getName] 1
      $si disconnect
    }
  }
  # A net that keeps its scan_out port's name after the port leaves it
  # would be written to Verilog as a second driver of that port, so it is
  # renamed
  dict for {index sink} $chain_outputs {
    set net [$sink getNet]
    if {$net eq "NULL"} {
      continue
    }
    $sink disconnect
    if {[$net getName] eq "scan_out\[$index\]"} {
      $net rename scan_out_${index}_functional
    }
    dict set freed [$net getName] 1
  }

  # A lock-up latch, open while its clock is low, takes the leaf clock of
  # the cell that launches into it and holds that cell's bit for half a
  # period, so the next cell captures it on any later edge of its own tree.
  # QN inverts at each scan cell and the latch passes its bit unchanged, so
  # a chain's polarity still follows its number of scan cells. Its name
  # carries the launching group, since a latch on an early tree is one of
  # that group's clock sinks and is listed with its offset.
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  if {$latch_master eq "NULL"} {
    stop_stage "scan order: no cell DLLx1_ASAP7_75t_L"
  }
  set latches {}
  set notes {}
  dict for {index cells} $stitched {
    set net [dict get $chain_inputs $index]
    set previous ""
    set unit_second ""
    set number 0
    foreach inst $cells {
      set group [dict get $group_of_leaf [dict get $leaf_of $inst]]
      set previous_group [expr {$previous eq "" ? $group : [dict get $group_of_leaf [dict get $leaf_of $previous]]}]
      if {$group ne $previous_group && $inst eq $unit_second} {
        lappend notes "no latch between synchronizer stages [$previous getName] ($previous_group) and [$inst getName] ($group)"
      } elseif {$group ne $previous_group} {
        set name scan_lockup_[regsub -all {[^A-Za-z0-9_]} $previous_group _]_${index}_$number
        incr number
        set latch [odb::dbInst_create $block $latch_master $name]
        [$latch findITerm CLK] connect [dict get $leaf_of $previous]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $net
        set box [$previous getBBox]
        $latch setOrient [$previous getOrient]
        $latch setLocation [$box xMax] [$box yMin]
        $latch setPlacementStatus PLACED
        dict lappend latches $index $latch
      }
      [$inst findITerm SI] connect $net
      set net [apply $output_net $block $inst]
      set previous $inst
      set unit_second [expr {[dict exists $followers $inst] ? [dict get $followers $inst] : ""}]
    }
    [dict get $chain_outputs $index] connect $net
  }

  # Leftovers: nets without loads, and the buffers that drove only them
  set removed_buffers 0
  set removed_nets 0
  set pending [dict keys $freed]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      continue
    }
    set driver [apply $driver_of $net]
    if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set input [[[$driver getInst] findITerm A] getNet]
      odb::dbInst_destroy [$driver getInst]
      incr removed_buffers
      if {$input ne "NULL"} {
        lappend pending [$input getName]
      }
    }
    odb::dbNet_destroy $net
    incr removed_nets
  }

  # Only the latches are legalised. The clock buffers stand where the trees
  # put them until the stage legalises, and a full legalisation here moved
  # the scan_clk hub 70 um.
  if {[dict size $latches]} {
    set new_cells {}
    foreach latch [concat {*}[dict values $latches]] {
      dict set new_cells $latch 1
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells $inst]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if {$failed} {
      stop_stage "scan order: detailed placement of the lock-up latches: $message"
    }
  }

  # ===========================================================================
  # Trace
  # ===========================================================================

  # Every chain again from its scan_in port, through buffers and latches,
  # to its scan_out port
  set visited {}
  set problems {}
  set summary {}
  dict for {clock indices} $chains {
    foreach index $indices {
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      set flops 0
      set leaves {}
      set latch_count 0
      set previous ""
      set point ""
      set wire 0.0
      while {1} {
        set next {}
        set queue [list $net]
        while {[llength $queue]} {
          set queue [lassign $queue current]
          foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
              continue
            }
            set load [$iterm getInst]
            set master_name [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB)} $master_name]} {
              lappend queue [[$load findITerm Y] getNet]
            } elseif {[string match SDFH* $master_name] && $pin eq "SI"} {
              lappend next [list cell $load]
            } elseif {[string match DLL* $master_name] && $pin eq "D"} {
              lappend next [list latch $load]
            }
          }
          foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} {
              lappend next [list port $bterm]
            }
          }
        }
        if {[llength $next] != 1} {
          lappend problems "chain $index has [llength $next] successors after $flops cells"
          break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
          if {$previous ne "" && [string match *stage1* [$previous getName]]} {
            lappend problems "chain $index ends on synchronizer stage [$previous getName]"
          }
          break
        }
        set here [apply $centre_of $object]
        if {$point ne ""} {
          set wire [expr {$wire + (abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])) / double($dbu)}]
        }
        set point $here
        if {$kind eq "latch"} {
          incr latch_count
          set net [[$object findITerm Q] getNet]
          continue
        }
        if {[dict exists $visited $object]} {
          lappend problems "chain $index reaches [$object getName] a second time"
          break
        }
        dict set visited $object $index
        if {[dict get $domain_of $object] ne $clock} {
          lappend problems "chain $index on $clock holds [$object getName] on [dict get $domain_of $object]"
        }
        if {$previous ne "" && [dict exists $followers $previous] && [dict get $followers $previous] ne $object} {
          lappend problems "synchronizer stage [$previous getName] is not followed by its second stage"
        }
        dict set leaves [dict get $leaf_of $object] 1
        set previous $object
        set net [[$object findITerm QN] getNet]
        incr flops
      }
      lappend summary [format "chain %d (%s), %d flops, %d leaves, %d latches, %.0f um from cell to cell" \
        $index $clock $flops [dict size $leaves] $latch_count $wire]
    }
  }
  set unstitched [expr {[dict size $scan_cells] - [dict size $visited]}]
  if {$unstitched} {
    lappend problems "$unstitched scan cells on no chain"
  }

  foreach line [concat $summary $notes] {
    puts "scan order: $line"
  }
  puts "scan order: [llength [concat {*}[dict values $latches]]] lock-up latches, $removed_buffers buffers and $removed_nets nets left without loads removed"
  if {[llength $problems]} {
    stop_stage "scan order: [join [lrange $problems 0 4] {; }]"
  }
}
