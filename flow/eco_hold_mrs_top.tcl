# =============================================================================
# eco_hold_mrs_top.tcl : hold margin of the routed top, a mode and corner a
# session, and delay cells on the paths short of it
# =============================================================================

# The flow repairs hold with both corners loaded in its own mode, where
# scan_en is free, and sign-off times each mode at each corner in a session
# of its own, with the port budgets counted from the register that the
# mean arrival picks at that corner. After the stack ECO's route, sign-off
# read -0.5 ps of hold in shift at FF at u_rank0/scan_in[1], where the
# flow had read +5.8 ps (run signoff-top-5).
#
# With MRS_HOLD_FIND set, a session loads the mode of SIGNOFF_MODE and the
# corner of MRS_CORNER alone, as sign-off does, and appends to the pin file
# the cell input at which each path short of the 5 ps margin gets its delay
# cell. Without it, the session places a delay cell at each listed input
# and routes the changed nets.
#
# The stage runs twice. The first round (the defaults below) reads the
# database after the stack ECO. The clock ECO then moves some registers'
# clock arrivals, and with them the mean arrival from which each mode's
# port budgets count, so a last round reads the database after the clock
# ECO (MRS_HOLD_FROM=eco_clock, MRS_HOLD_TO=eco_hold_last) and is the last
# stage that changes the layout. A round that finds no path short of the
# margin writes the database as it read it.

source $::env(MRS_ROOT)/flow/common.tcl

set margin 5.0
# Database read (with its parasitics), database written, and the prefix of
# the delay cells' names, which starts with 'hold' so that the targets'
# hold-buffer area counts them
set from   [expr {[info exists ::env(MRS_HOLD_FROM)]   ? $::env(MRS_HOLD_FROM)   : "eco_cross"}]
set to     [expr {[info exists ::env(MRS_HOLD_TO)]     ? $::env(MRS_HOLD_TO)     : "eco_hold"}]
set prefix [expr {[info exists ::env(MRS_HOLD_PREFIX)] ? $::env(MRS_HOLD_PREFIX) : "hold_delay"}]
if {![string match hold* $prefix]} {
  stop_stage "hold ECO: delay cell prefix $prefix does not start with hold"
}
set pin_file $build/${to}_pins.txt

if {[info exists ::env(MRS_HOLD_FIND)]} {
  set corner $::env(MRS_CORNER)
  read_libraries $corner
  read_db $build/$from.odb
  # The parasitics come before the constraints, as in sign-off: the SDC
  # picks its reference registers when it is read, and without wires it
  # picked u_read_fifo1.slot_error[12] (321.7 ps at FF) where sign-off
  # picked u_merge1.host_rdata[38] (304.2 ps), 17.5 ps of hold apart
  read_spef $build/$from.spef
  read_constraints 1
  set_propagated_clock [all_clocks]
  set mode $::env(SIGNOFF_MODE)
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  set handle [open $pin_file a]
  foreach path $paths {
    set end_pin [$path pin]
    set slack [$path slack]
    # The delay goes at the input of the path's last cell where that cell is
    # a buffer or an inverter with this load alone, so that a strong driver
    # keeps its long wire; otherwise at the endpoint itself
    set target [get_full_name $end_pin]
    set pins [[$path path] pins]
    if {[llength $pins] >= 3} {
      set driver [lindex $pins 1]
      set input [lindex $pins 2]
      set inst [$driver instance]
      if {$inst ne "NULL" && [$input instance] eq $inst} {
        # A cell of another kind (a register, a latch, a clock gate) has no
        # Y pin, and the delay then stays at the endpoint: a register with
        # only QN stopped this stage on the routed top of run top-route-13
        set db_inst [sta::sta_to_db_inst $inst]
        set master [[$db_inst getMaster] getName]
        set output [$db_inst findITerm Y]
        set loads 0
        if {[regexp {^(BUF|INV|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
              incr loads
            }
          }
        }
        if {$loads == 1} {
          set target [get_full_name $input]
        }
      }
    }
    puts $handle "$target $mode $corner [format %.2f [expr {$slack * 1e12}]] [get_full_name $end_pin]"
    puts [format "eco_hold: %s %s: %s at %.2f ps, delay at %s" $mode $corner [get_full_name $end_pin] [expr {$slack * 1e12}] $target]
  }
  close $handle
  puts "eco_hold: $mode $corner: [llength $paths] endpoints within $margin ps of hold"
  exit
}

read_libraries
read_db $build/$from.odb
set block [ord::get_db_block]
read_constraints 1
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach corner {slow fast} {
  read_spef -corner $corner $build/$from.spef
}

# One delay cell for each listed input, however many modes and corners
# listed it
set targets {}
if {[file exists $pin_file]} {
  set handle [open $pin_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] == 5} {
      dict lappend targets [lindex $line 0] [lrange $line 1 3]
    } elseif {[string trim $line] ne ""} {
      stop_stage "hold ECO: unparsed line in $pin_file: $line"
    }
  }
  close $handle
}
puts "hold ECO: [dict size $targets] inputs get a delay cell"
if {![dict size $targets]} {
  puts "hold ECO: no path within $margin ps of hold in any mode or corner, $from.odb is copied to $to.odb"
  file copy -force $build/$from.odb $build/$to.odb
  file copy -force $build/$from.spef $build/$to.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  exit
}
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]

remove_fillers
global_route -start_incremental
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
set touched {}
set new_insts {}
dict for {pin_name why} $targets {
  set pin [get_pins -quiet $pin_name]
  set port [get_ports -quiet $pin_name]
  if {[llength $pin]} {
    set iterm [sta::sta_to_db_pin $pin]
  } elseif {[llength $port]} {
    # An output port keeps its buffer beside the pin, so the delay goes
    # ahead of that buffer (ring_out_data in shift, run top-route-12)
    set iterm ""
    foreach driver [[[sta::sta_to_db_port $port] getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
      }
    }
    if {$iterm eq ""} {
      stop_stage "hold ECO: no buffer drives the port $pin_name"
    }
  } else {
    stop_stage "hold ECO: no pin $pin_name"
  }
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set buffer [odb::dbInst_create $block $master ${prefix}_[incr index]]
  set out_net [odb::dbNet_create $block ${prefix}_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $iterm disconnect
  $iterm connect $out_net
  $net setDoNotTouch $held
  $out_net setDoNotTouch $held
  lassign [$iterm getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # A path that the delay would take within 10 ps of setup keeps its hold
  # miss, and sign-off reports it
  set setup [get_property [get_pins [$buffer getName]/Y] slack_max]
  if {![string is double -strict $setup]} {
    stop_stage "hold ECO: no setup slack at [$buffer getName]/Y"
  }
  if {$setup < 10.0} {
    $net setDoNotTouch 0
    $out_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    $net setDoNotTouch $held
    puts [format "hold ECO: no delay before %s, setup would be %.1f ps" $pin_name $setup]
    continue
  }
  lappend new_insts $buffer
  dict set touched [$net getName] $net
  dict set touched [$out_net getName] $out_net
  puts "hold ECO: [$buffer getName] before $pin_name ([join $why {, }])"
}

if {[llength $new_insts]} {
  # Only the new cells move: every other cell is locked around the
  # legalization and placed again after it
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach buffer $new_insts {
    lassign [$buffer getLocation] x y
    puts [format "hold ECO: %s at %.3f %.3f, hold at its output %.1f ps" [$buffer getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [get_property [get_pins [$buffer getName]/Y] slack_min]]
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -allow_congestion
puts [format "hold ECO: setup %.1f ps before, %.1f ps after on the new cells without wires" \
  $setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]]

file mkdir $build/reports
if {[llength $new_insts]} {
  set failed [catch {detailed_route -droute_end_iter 20 -output_drc $build/reports/eco_hold_drc.rpt -verbose 1} message]
  if {$failed} {
    stop_stage "hold ECO: detailed route: $message"
  }
}
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
if {[catch {check_placement -verbose} message]} {
  stop_stage "check_placement: $message"
}
write_db $build/$to.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$to.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$to.spef
}
set_max_transition 280 [current_design]
report_check_types -max_slew -violators
set_max_transition 320 [current_design]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
