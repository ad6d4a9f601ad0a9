# =============================================================================
# offset_list.tcl : scheduled clock offsets of the top, from its layout
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl
source $::env(MRS_ROOT)/scripts/targets/clock_sinks.tcl

read_libraries slow
read_db $::env(OFFSET_ODB)
set block [ord::get_db_block]
if {[info exists ::env(OFFSET_SPEF)] && $::env(OFFSET_SPEF) ne ""} {
  read_constraints 1 {read_spef $::env(OFFSET_SPEF)}
} else {
  read_constraints 1 {estimate_parasitics -placement}
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Offset groups by the clock tree that feeds them
set groups {
  host {
    net  {^core_clock_host.*_out$}
    path "host*_cmd_frame, host*_wdata and loopback_in, from the west pins through buffers into their input registers, and from those through buffers and inverters into the loopback second stage and the partition frame bits"
    reason "clocked early so that the inputs' 0 ps minimum delay, counted from the mean arrival without common-path credit, meets hold at FF without delay cells; the stage after them, fed through 15 ps of wire, and the chains' lock-up latches after them share the tree (block specification, section 10.5)"
  }
  sram {
    net  {^core_clock_sram.*_out$}
    path "write data, write address, read address and enables of the read-FIFO SRAMs; their read data into the host read registers"
    reason "clocked early to meet the SRAMs' 50 ps hold at FF without delay cells, which also leaves the read data more of the cycle across the merge (block specification, section 10.5)"
  }
}

# Every sink of core_clk, and the early ones by the net at their clock pin
set sinks [dict get [register_sinks core_clk] core_clk]
set early {}
dict for {sink latency} $sinks {
  set pin [get_pins $sink]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    error "offset_list: $sink has no net"
  }
  dict for {group rules} $groups {
    if {[regexp [dict get $rules net] [$net getName]]} {
      dict set early $sink $group
    }
  }
}
if {![dict size $early]} {
  error "offset_list: no sink hangs on an early tree in $::env(OFFSET_ODB)"
}

# Offsets against the mean late arrival of the balanced sinks, at SS
set balanced {}
dict for {sink latency} $sinks {
  if {![dict exists $early $sink]} {
    lappend balanced [lindex $latency 1]
  }
}
set reference [expr {[tcl::mathop::+ {*}$balanced] / [llength $balanced]}]

set channel [open $::env(OFFSET_LIST) w]
puts $channel "# ============================================================================="
puts $channel "# mrs_top.offsets.tsv : scheduled clock offsets of the top"
puts $channel "# ============================================================================="
puts $channel "#"
puts $channel "# Written by scripts/offset_list.tcl (make offset-list) from $::env(OFFSET_RUN)."
puts $channel "# One offset a line, in five tab-separated columns: the clock, the sink pin as"
puts $channel "# the timer names it, the offset in ps at SS (negative when the sink is"
puts $channel "# clocked early), the path that needs it and the reason. The offset is"
puts $channel "# measured against the mean arrival of the clock's other sinks and stays"
puts $channel "# within 120 ps."
puts $channel ""
puts $channel [join {clock sink offset_ps path reason} \t]
set counts {}
foreach sink [lsort [dict keys $early]] {
  set group [dict get $early $sink]
  set offset [expr {[lindex [dict get $sinks $sink] 1] - $reference}]
  dict incr counts $group
  puts $channel [join [list core_clk $sink [format %.1f $offset] [dict get $groups $group path] [dict get $groups $group reason]] \t]
}
close $channel
dict for {group count} $counts {
  puts "offset_list: $count sinks of group $group"
}
