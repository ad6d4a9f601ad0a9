# =============================================================================
# flat_sta.tcl : top timing with its partitions as netlists
# =============================================================================

source [file join [file dirname [info script]] targets verdicts.tcl]
source [file join [file dirname [info script]] targets clock_sinks.tcl]

set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
set with_parasitics [expr {$::env(FLAT_SPEF) ne "0"}]
set ranks  {0 1 2 3}

run_checks {
  # The flow pins the thread count with OpenROAD's command. Under sta the
  # -threads option pins it instead.
  if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
  }
  source $root/flow/common.tcl
  if {$corner ni {slow fast}} {
    error "FLAT_CORNER is '$corner', expected slow or fast"
  }

  # ===========================================================================
  # Design
  # ===========================================================================

  # The partitions are netlists here, so their timing views stay unread:
  # the kit is read as for the partition, with the SRAMs' view beside it
  set level mrs_rank
  read_libraries $corner
  set level mrs_top
  read_liberty -corner $corner $sram_lib

  foreach netlist [list $::env(FLAT_RANK_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    require_file $netlist netlist
    read_verilog $netlist
  }
  link_design mrs_top
  set partitions [lsort [lmap inst [get_cells -filter "ref_name == mrs_rank"] { get_full_name $inst }]]
  if {$partitions ne {u_rank0 u_rank1 u_rank2 u_rank3}} {
    error "partitions '$partitions' linked, expected u_rank0 to u_rank3"
  }

  # ===========================================================================
  # Parasitics
  # ===========================================================================

  # Read ahead of the constraints, as sign-off reads them: each port budget
  # names the register nearest the mean clock arrival, and without wires
  # the constraints chose another one. The session has one corner, so the
  # files are read without -corner: OpenSTA 3.1 replaces a corner's
  # parasitics at each read that names the corner, which kept only the
  # last partition.
  if {$with_parasitics} {
    require_file $::env(FLAT_TOP_SPEF) "top parasitics"
    require_file $::env(FLAT_RANK_SPEF) "partition parasitics"
    read_spef $::env(FLAT_TOP_SPEF)
    foreach rank $ranks {
      read_spef -path u_rank$rank $::env(FLAT_RANK_SPEF)
    }
    report_parasitic_annotation
  } else {
    puts "  no parasitics: these figures are not for sign-off"
  }

  # ===========================================================================
  # Constraints
  # ===========================================================================

  # Port budgets count from the mean arrival of the built clock trees
  set ::clock_tree_built $with_parasitics
  sta::redirect_string_begin
  read_sdc $root/constraints/mrs_top.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {^(\[WARNING|Warning)} $messages]} {
    error "the top constraints gave warnings"
  }

  # The partition's own crossings, as its constraints bound them, on each
  # instance's clocks. The ring and core clocks are shared with the top, so
  # their bounds cover the top's crossings between them too.
  foreach rank $ranks {
    set read [get_clocks rd_clk$rank]
    set core [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from $read -to $core
    # Asynchronous crossing: hold is not a constraint
    set_false_path -hold -from $read -to $core
    set_max_delay 1000 -ignore_clock_latency -from $core -to $read
    # Asynchronous crossing: hold is not a constraint
    set_false_path -hold -from $core -to $read
    # Gray pointers, bounded at the synchronizer inputs
    set_max_delay 700 -ignore_clock_latency \
      -from $read -to [get_pins u_rank$rank/u_read.u_fifo.u_write_gray_sync.stage1*/D]
    set_max_delay 700 -ignore_clock_latency \
      -from $core -to [get_pins u_rank$rank/u_read.u_fifo.u_read_gray_sync.stage1*/D]
  }
  set ring [get_clocks ring_clk]
  set core [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from $ring -to $core
  # Asynchronous crossing: hold is not a constraint
  set_false_path -hold -from $ring -to $core
  set_max_delay 1000 -ignore_clock_latency -from $core -to $ring
  # Asynchronous crossing: hold is not a constraint
  set_false_path -hold -from $core -to $ring
  set_propagated_clock [all_clocks]

  # ===========================================================================
  # Slack
  # ===========================================================================

  file mkdir $out
  set report $out/flat_$corner.rpt
  set sides [dict get {slow {max min} fast {min}} $corner]
  foreach side $sides {
    set check [dict get {max setup min hold} $side]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    verdict ${check}_wns_ps [expr {$worst >= 0}] [format %.1f $worst] ">=0"
    puts [format "  %s TNS %.1f ps at %s" $check $total $corner]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      -format end -digits 1 >> $report
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
  }
  puts "  paths in $report"

  # ===========================================================================
  # Clock trees through the hierarchy
  # ===========================================================================

  # The partition's offsets apply to every instance, with rd_clk named as
  # that instance's read clock
  if {$corner eq "slow"} {
    set offsets [read_offsets $root/constraints/mrs_top.offsets.tsv]
    dict for {key entry} [read_offsets $root/constraints/mrs_rank.offsets.tsv] {
      lassign $key clock sink
      foreach rank $ranks {
        set top_clock [string map [list rd_clk rd_clk$rank] $clock]
        dict set offsets [list $top_clock u_rank$rank/$sink] $entry
      }
    }
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    set clocks [lsearch -all -inline -not -exact $clocks scan_clk]
    judge_clocks [register_sinks $clocks] $clocks $offsets 100 600
  }
}
