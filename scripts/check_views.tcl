# =============================================================================
# check_views.tcl : read one level's hand-off views in OpenROAD
# =============================================================================

source [file join [file dirname [info script]] targets verdicts.tcl]

set views   $::env(CHECK_VIEWS)
set mode    $::env(CHECK_MODE)
set folder  $views/$level
set corners {slow typical fast}

# Reads one view. A Tcl error or a warning of the tool fails it, unless the
# warning matches the pattern given, and the view's name is kept, so that a
# later step is not blamed.
proc read_view {name path command {allowed {^$}}} {
  if {![file readable $path]} {
    verdict $name 0 missing readable
    puts "  $path"
    return 0
  }
  utl::teeStringBegin
  set code [catch {uplevel #0 $command} message]
  set output [utl::teeStringEnd]
  set warnings {}
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $output] {
    if {![regexp $allowed $line]} {
      lappend warnings $line
    }
  }
  if {$code} {
    verdict $name 0 error readable
    foreach line [concat [regexp -all -inline -line {^\[ERROR [A-Z]+-\d+\].*$} $output] [list $message]] {
      puts "  $line"
    }
    return 0
  }
  if {[llength $warnings]} {
    verdict $name 0 warnings readable
    foreach line [lrange $warnings 0 9] {
      puts "  $line"
    }
    return 0
  }
  verdict $name 1 read readable
  return 1
}

run_checks {
  if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
  }
  source $root/flow/common.tcl

  # ===========================================================================
  # Abstracts
  # ===========================================================================

  set level_name $level
  set level mrs_rank
  read_physical
  set level $level_name
  if {$level eq "mrs_top"} {
    read_lef $sram_lef
    read_view mrs_rank_lef $views/mrs_rank/mrs_rank.lef [list read_lef $views/mrs_rank/mrs_rank.lef]
  }
  if {[read_view ${level}_lef $folder/$level.lef [list read_lef $folder/$level.lef]]} {
    set master [[ord::get_db] findMaster $level]
    set pins [expr {$master eq "NULL" ? 0 : [llength [$master getMTerms]]}]
    verdict ${level}_lef_block [expr {$master ne "NULL" && [$master isBlock] && $pins > 0}] "$pins pins" "a block with pins"
  }

  # ===========================================================================
  # Linked libraries
  # ===========================================================================

  # The kit as the partition reads it, and at the top the SRAM's and the
  # partition's views
  set level mrs_rank
  read_libraries $corners
  set level $level_name
  foreach corner $corners {
    if {$level eq "mrs_top"} {
      read_liberty -corner $corner $sram_lib
      set path $views/mrs_rank/mrs_rank_$corner.lib
      read_view mrs_rank_lib_$corner $path [list read_liberty -corner $corner $path]
    }
  }

  # ===========================================================================
  # Netlist, constraints and parasitics
  # ===========================================================================

  set netlist $folder/$level.v
  if {![read_view ${level}_netlist $netlist [list read_verilog $netlist]]} {
    error "no netlist, so constraints and parasitics cannot be read"
  }
  # Fill and tap cells stay in the netlist and have no timing view
  set physical_only {^\[WARNING ORD-2011\] LEF master (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL) has no liberty cell\.$}
  if {![read_view ${level}_link $netlist [list link_design $level] $physical_only]} {
    error "the netlist does not link, so constraints and parasitics cannot be read"
  }
  set instances [llength [get_cells *]]
  verdict ${level}_instances [expr {$instances > 0}] $instances "at least 1"
  if {$level eq "mrs_top"} {
    set partitions [llength [get_cells -quiet -filter "ref_name == mrs_rank" *]]
    verdict mrs_top_partitions [expr {$partitions == 4}] $partitions 4
  }

  set sdc $folder/${level}_$mode.sdc
  read_view ${level}_sdc_$mode $sdc [list read_sdc $sdc]

  set spef $folder/$level.spef
  if {[read_view ${level}_spef $spef [list read_spef $spef]]} {
    # A driver without a load has no wire to annotate: the unread input
    # ports and the clock tree's dummy loads
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set report [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
      error "report_parasitic_annotation gave no count"
    }
    set unannotated 0
    set unloaded 0
    foreach name [lrange [regexp -all -inline -line {^ \S+$} $report] 0 [expr {$listed - 1}]] {
      set name [string trim $name]
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }
      set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                                         [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
      if {$loads} {
        incr unannotated
        puts "  $name"
      } else {
        incr unloaded
      }
    }
    verdict ${level}_spef_annotated [expr {$unannotated == 0}] "$unannotated nets" "0 unannotated ($unloaded unloaded)"
  }

  # Slow-corner timing as read, for comparison with the level's sign-off.
  # The typical and fast figures of a session with three corners are not
  # comparable, since some fast cells have arcs that the slow ones lack.
  set slow [sta::find_scene slow]
  puts [format "  %s %s slow setup %.1f ps, hold %.1f ps" $level $mode \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]

  # ===========================================================================
  # Timing views of the level
  # ===========================================================================

  # Read last, since the netlist does not use them, and a broken one would
  # otherwise stop the link. The top has a view for each mode.
  foreach corner $corners {
    set tag [expr {$level eq "mrs_top" ? "${mode}_$corner" : $corner}]
    set path $folder/${level}_$tag.lib
    if {[read_view ${level}_lib_$tag $path [list read_liberty -corner $corner $path]]} {
      set cell [get_lib_cells -quiet ${level}_$tag/$level]
      verdict ${level}_lib_cell_$tag [expr {[llength $cell] == 1}] [llength $cell] 1
    }
  }
}
