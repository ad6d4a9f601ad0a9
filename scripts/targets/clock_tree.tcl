# =============================================================================
# clock_tree.tcl : skew, insertion delay and scheduled clock offsets
# =============================================================================

source [file join [file dirname [info script]] verdicts.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set mode $::env(SIGNOFF_MODE)

run_checks {
  source $root/flow/common.tcl
  read_libraries slow
  open_database
  read_constraints
  set_propagated_clock [all_clocks]

  # scan_en held at 1 disables the clock gates' rising arc from CLK to GCLK
  # in the timer, so that scan_clk would reach none of the registers behind
  # them (1,280 in a partition). It is left free here, as in the flow's
  # shift repair, since it sets no other clock arc.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
    require_file $::env(TARGET_SPEF) parasitics
    read_spef $::env(TARGET_SPEF)
    puts "  parasitics from $::env(TARGET_SPEF)"
  } else {
    estimate_parasitics -placement
    puts "  parasitics estimated from placement"
  }
  sta::worst_slack_cmd max

  # In func the top defines scan_clk for the partitions' scan clock pins
  # alone, and their muxes stop it there. In shift scan_clk is the only
  # clock and reaches every register through the muxes.
  set clocks {}
  foreach clock [all_clocks] {
    if {!($mode eq "func" && [get_name $clock] eq "scan_clk")} {
      lappend clocks [get_name $clock]
    }
  }
  if {$mode eq "shift" && $clocks ne "scan_clk"} {
    error "shift mode defines the clocks $clocks, expected scan_clk alone"
  }
  set sinks [register_sinks $clocks]

  # Every register shifts on scan_clk
  if {$mode eq "shift"} {
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
      set inst [$pin instance]
      if {[[$inst cell] name] ne "mrs_rank" && ![passes_clock $inst] && ![dict exists $sinks scan_clk [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
      }
    }
    verdict scan_clk_unclocked [expr {[llength $unclocked] == 0}] [llength $unclocked] "==0"
    if {[llength $unclocked]} {
      puts "  scan_clk reaches none of [lrange $unclocked 0 2]"
    }
  }

  # Each partition clock pin stands for the partition's registers behind
  # it: its own arrival plus the least and the most tree delay inside. The
  # view gives that delay without derates, so it takes the constraints'
  # derates here, as the partition's cells take them in flat timing.
  if {$level eq "mrs_top"} {
    set internal [internal_latency $rank_views/mrs_rank_slow.lib]
    lassign [timing_derates] early_derate late_derate
    foreach inst [get_cells -filter "ref_name == mrs_rank"] {
      dict for {port delays} $internal {
        # In shift the partition's muxes take its scan_clk pin, and the
        # other clock pins, which scan_clk also reaches, clock nothing
        if {($port eq "scan_clk") != ($mode eq "shift")} {
          continue
        }
        set pin [get_pins [get_full_name $inst]/$port]
        lassign $delays inside_min inside_max
        foreach name $clocks {
          set latency [pin_latency $pin $name rise]
          if {![llength $latency]} {
            continue
          }
          lassign $latency early late
          dict set sinks $name "[get_full_name $pin] (nearest inside)" \
            [list [expr {$early + $early_derate * $inside_min}] [expr {$late + $late_derate * $inside_min}]]
          dict set sinks $name "[get_full_name $pin] (farthest inside)" \
            [list [expr {$early + $early_derate * $inside_max}] [expr {$late + $late_derate * $inside_max}]]
        }
      }
    }
  }

  # scan_clk enters each tree above its taps, so a listed sink keeps its
  # offset in shift and stays out of scan_clk's skew
  set offsets [read_offsets $::env(TARGET_OFFSETS)]
  set prefix ""
  if {$mode eq "shift"} {
    set listed $offsets
    set offsets {}
    dict for {key entry} $listed {
      dict set offsets [list scan_clk [lindex $key 1]] $entry
    }
    set prefix scan_clk_
  }
  judge_clocks $sinks $clocks $offsets \
    [dict get {mrs_rank 80 mrs_top 100} $level] [dict get {mrs_rank 350 mrs_top 600} $level] $prefix
}
