# =============================================================================
# clock_tree.tcl : skew, insertion delay and scheduled clock offsets
# =============================================================================

source [file join [file dirname [info script]] verdicts.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set mode $::env(SIGNOFF_MODE)

# Clock-tree delay from each clock pin of the partition to its registers,
# from its timing view: {pin {min max}} in ps, for a rising pin, since
# every register and SRAM inside takes the rising edge
proc internal_latency {view} {
  require_file $view "partition timing view"
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$view is not in ps"
  }
  set found {}
  set pin ""
  set side ""
  set transition ""
  foreach line [split [string map [list "\\\n" ""] $text] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set side ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set side ""
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> transition]} {
    } elseif {$side ne "" && $transition eq "rise" && [regexp {values\s*\((.*)\)} $line -> numbers]} {
      foreach value [regexp -all -inline {[-+0-9.eE]+} $numbers] {
        if {![dict exists $found $pin $side]} {
          dict set found $pin $side $value
        } else {
          dict set found $pin $side [tcl::mathfunc::$side [dict get $found $pin $side] $value]
        }
      }
    }
  }
  # A view written before the partition's tree, or with its tree delays
  # zeroed, would hide the inside of every partition
  set longest 0.0
  dict for {pin sides} $found {
    if {![dict exists $sides min] || ![dict exists $sides max]} {
      error "$view gives $pin only a [dict keys $sides] clock tree path"
    }
    set longest [expr {max($longest, [dict get $sides max])}]
  }
  if {$longest <= 0} {
    error "$view has no clock tree delay behind any clock pin"
  }
  dict map {pin sides} $found {
    list [dict get $sides min] [dict get $sides max]
  }
}

run_checks {
  source $root/flow/common.tcl
  read_libraries slow
  open_database
  read_constraints
  set_propagated_clock [all_clocks]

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
  # alone, and their muxes stop it there
  set clocks {}
  foreach clock [all_clocks] {
    if {!($mode eq "func" && [get_name $clock] eq "scan_clk")} {
      lappend clocks [get_name $clock]
    }
  }
  set sinks [register_sinks $clocks]

  # Each partition clock pin stands for the partition's registers behind
  # it: its own arrival plus the least and the most tree delay inside
  if {$level eq "mrs_top"} {
    set internal [internal_latency $rank_views/mrs_rank_slow.lib]
    foreach inst [get_cells -filter "ref_name == mrs_rank"] {
      dict for {port delays} $internal {
        if {$mode eq "func" && $port eq "scan_clk"} {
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
            [list [expr {$early + $inside_min}] [expr {$late + $inside_min}]]
          dict set sinks $name "[get_full_name $pin] (farthest inside)" \
            [list [expr {$early + $inside_max}] [expr {$late + $inside_max}]]
        }
      }
    }
  }

  set offsets [read_offsets $::env(TARGET_OFFSETS)]
  judge_clocks $sinks $clocks $offsets \
    [dict get {mrs_rank 80 mrs_top 100} $level] [dict get {mrs_rank 350 mrs_top 600} $level]
}
