# =============================================================================
# eco_clock_mrs_top.tcl : leaf clock buffers of the latest registers one
# flavour faster, on the routed top
# =============================================================================

# Sign-off holds every register on a port path within 5% of the period
# (50 ps) of the mean clock arrival at each corner, the listed offsets
# aside. The top's own mean includes the early groups (block
# specification, section 10.5), so its balanced registers sit about 30 ps
# after it at SS, and on the routed top of run top-route-13 one port
# register, u_write_steer1.rank_wdata_valid[1], came 51.6 ps after it. Each
# leaf buffer that clocks a register more than 45 ps after the mean at a
# loaded corner becomes its SLVT twin, whose outline and pins are the same,
# so that no wire changes. A swap whose leaf then leaves a register's hold
# (the flow's mode, scan_en free, both corners) under 2 ps, or setup under
# 0 ps, is undone.

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/eco_hold.odb
set block [ord::get_db_block]
read_constraints 1 {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_hold.spef
  }
}
set_propagated_clock [all_clocks]

set window_ps 45.0
set hold_floor_ps 2.0

# Registers after the mean by more than the window, at either corner
# The early groups' sinks lead the mean and are never among them
proc late_registers {} {
  global window_ps
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict size $means]} {
    stop_stage "clock ECO: no mean arrival of core_clk"
  }
  set late {}
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    dict for {corner time} $corners {
      set after [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]}]
      if {$after > $window_ps} {
        dict set late $pin_name [expr {max($after, [dict exists $late $pin_name] ? [dict get $late $pin_name] : $after)}]
      }
    }
  }
  return $late
}

# The register's clock pin, its leaf net's driver and that driver's SLVT twin
proc leaf_driver {pin_name} {
  global block
  set sta_pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $sta_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc leaf_registers {leaf} {
  set pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [$iterm getInst]
    }
  }
  return $pins
}

# Worst hold and setup at the data pins of a leaf's registers, in ps
proc leaf_slack {leaf side} {
  set worst 1e30
  foreach inst [leaf_registers $leaf] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {D SI}} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin [dict get {min slack_min max slack_max} $side]]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

sta::worst_slack_cmd max
set late [late_registers]
puts "clock ECO: [dict size $late] registers more than $window_ps ps after the mean"
set leaves {}
dict for {pin_name after} $late {
  set leaf [leaf_driver $pin_name]
  if {$leaf eq ""} {
    stop_stage "clock ECO: no driver of the clock pin $pin_name"
  }
  puts [format "clock ECO: %s %.1f ps after the mean, leaf %s (%s)" $pin_name $after [$leaf getName] [[$leaf getMaster] getName]]
  dict set leaves [$leaf getName] $leaf
}

set swapped 0
dict for {name leaf} $leaves {
  set master [[$leaf getMaster] getName]
  if {![regexp {^(BUF[^_]*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
    puts "clock ECO: $name is $master, which has no faster twin here"
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    stop_stage "clock ECO: no master ${stem}SL"
  }
  $leaf swapMaster $twin
  sta::worst_slack_cmd max
  set hold [leaf_slack $leaf min]
  set setup [leaf_slack $leaf max]
  if {$hold < $hold_floor_ps || $setup < 0} {
    $leaf swapMaster [[ord::get_db] findMaster $master]
    puts [format "clock ECO: %s to %sSL undone, hold %.1f ps, setup %.1f ps at its registers" $name $stem $hold $setup]
    continue
  }
  incr swapped
  puts [format "clock ECO: %s %s to %sSL, hold %.1f ps, setup %.1f ps at its registers" $name $master $stem $hold $setup]
}

sta::worst_slack_cmd max
set left [late_registers]
dict for {pin_name after} $left {
  puts [format "clock ECO: %s still %.1f ps after the mean" $pin_name $after]
}
puts "clock ECO: $swapped leaf buffers swapped, [dict size $left] registers left more than $window_ps ps after the mean"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build/eco_clock.odb
