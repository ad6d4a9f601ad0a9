# =============================================================================
# clock_sinks.tcl : clock arrival at sinks, offset list, tree verdicts
# =============================================================================

# Clock latency of a pin for one edge of its clock, early and late, in ps.
# Empty where the clock does not reach the pin.
proc pin_latency {pin clock edge} {
  set edge_time [[sta::find_clock $clock] time $edge]
  set mark [dict get {rise ^ fall v} $edge]
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+\s+\S+\s+\S+\s+(\S+)\s+([v^])\s+\(clock} [$path tag] -> name source_edge]} {
          continue
        }
        if {$name ne $clock || $source_edge ne $mark} {
          continue
        }
        set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        if {$side eq "min"} {
          lappend early $latency
        } else {
          lappend late $latency
        }
      }
      $paths finish
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Clock-tree delay from each clock pin of the partition to its registers,
# from its timing view: {pin {min max}} in ps, for a rising pin, since
# every register and SRAM inside takes the rising edge. The view holds the
# delays without derates (OpenSTA on the partition's own database reads its
# early arrivals 0.95 and its late ones 1.05 times these).
proc internal_latency {view} {
  if {![file readable $view]} {
    error "partition timing view $view cannot be read"
  }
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

# The early and late derates that the loaded constraints put on every cell
# and net. OpenSTA has no query for them, so they are read back from the
# constraints as the timer writes them.
proc timing_derates {} {
  close [file tempfile file .sdc]
  write_sdc $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  if {[regexp -line {^set_timing_derate -(cell|net)_delay -(early|late) [0-9.]+$} $text]} {
    error "the constraints set a derate for cells or nets alone"
  }
  set derates {}
  foreach side {early late} {
    if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+)\$" $text -> value]} {
      error "the constraints set no $side derate on every cell and net"
    }
    lappend derates $value
  }
  return $derates
}

# A clock gate passes the clock on and is no sink
proc passes_clock {inst} {
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

# {clock {sink {early late}}} over the clock pins of registers and SRAMs.
# A partition's timing view stands for sinks that the caller adds.
proc register_sinks {clocks} {
  set sinks {}
  foreach name $clocks {
    set clock [sta::find_clock $name]
    foreach edge {rise fall} {
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set inst [$pin instance]
        if {[[$inst cell] name] eq "mrs_rank" || [passes_clock $inst]} {
          continue
        }
        set latency [pin_latency $pin $name $edge]
        if {[llength $latency]} {
          dict set sinks $name [get_full_name $pin] $latency
        }
      }
    }
  }
  return $sinks
}

# {{clock sink} {offset path reason}} from an offset list. Columns by tab:
# clock, sink pin, offset_ps, path, reason. Lines starting with # are
# comments, and the first other line names the columns.
proc read_offsets {offset_list} {
  if {![file readable $offset_list]} {
    error "offset list $offset_list cannot be read"
  }
  set offsets {}
  set header {}
  set channel [open $offset_list]
  set lines [split [read $channel] \n]
  close $channel
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [lmap field [split $line \t] { string trim $field }]
    if {![llength $header]} {
      set header $fields
      if {$header ne {clock sink offset_ps path reason}} {
        error "$offset_list line $number: columns $header, expected clock, sink, offset_ps, path, reason"
      }
      continue
    }
    lassign $fields clock sink offset path reason
    if {![string is double -strict $offset]} {
      error "$offset_list line $number: offset '$offset' is not a number"
    }
    dict set offsets [list $clock $sink] [list $offset $path $reason]
  }
  if {![llength $header]} {
    error "$offset_list has no column line"
  }
  return $offsets
}

# Skew is the spread of the late arrival over a clock's sinks, listed
# offsets aside. Insertion delay is the latest arrival at any sink. A
# measured offset is the sink's late arrival less the mean of the clock's
# balanced sinks, and must stay within half the skew limit of the listed
# one, since the balanced sinks themselves spread that far. The offset
# items take the prefix, so that each mode's stay apart.
proc judge_clocks {sinks clocks offsets skew_limit insertion_limit {prefix ""}} {
  if {![dict size $sinks]} {
    error "no clock reaches a register"
  }
  set reference {}
  foreach name $clocks {
    if {![dict exists $sinks $name]} {
      verdict ${name}_skew_ps 0 none "<=$skew_limit"
      puts "  $name reaches no register"
      continue
    }
    set balanced {}
    set latest {}
    dict for {sink latency} [dict get $sinks $name] {
      set late [lindex $latency 1]
      lappend latest [list $late $sink]
      if {![dict exists $offsets [list $name $sink]]} {
        lappend balanced [list $late $sink]
      }
    }
    set latest   [lsort -real -index 0 $latest]
    set balanced [lsort -real -index 0 $balanced]
    if {![llength $balanced]} {
      verdict ${name}_skew_ps 0 none "<=$skew_limit"
      puts "  every sink of $name carries an offset"
      continue
    }
    set skew [expr {[lindex $balanced end 0] - [lindex $balanced 0 0]}]
    set insertion [lindex $latest end 0]
    dict set reference $name [expr {[tcl::mathop::+ {*}[lmap entry $balanced { lindex $entry 0 }]] / [llength $balanced]}]
    verdict ${name}_skew_ps [expr {$skew <= $skew_limit}] [format %.1f $skew] "<=$skew_limit"
    verdict ${name}_insertion_ps [expr {$insertion <= $insertion_limit}] [format %.1f $insertion] "<=$insertion_limit"
    puts [format "  %s: %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" $name [llength $latest] \
      [lindex $balanced 0 0] [lindex $balanced 0 1] [lindex $latest end 0] [lindex $latest end 1]]
  }

  set tolerance [expr {$skew_limit / 2}]
  set widest 0.0
  set mismatch 0.0
  set unmatched 0
  set unexplained 0
  dict for {key entry} $offsets {
    lassign $key clock sink
    lassign $entry offset path reason
    if {$path eq "" || $reason eq ""} {
      incr unexplained
    }
    set widest [expr {max($widest, abs($offset))}]
    if {![dict exists $sinks $clock $sink] || ![dict exists $reference $clock]} {
      incr unmatched
      puts "  offset $clock $sink: no such sink of the clock"
      continue
    }
    set measured [expr {[lindex [dict get $sinks $clock $sink] 1] - [dict get $reference $clock]}]
    set widest [expr {max($widest, abs($measured))}]
    set mismatch [expr {max($mismatch, abs($measured - $offset))}]
    puts [format "  offset %s %s: listed %.1f ps, measured %.1f ps" $clock $sink $offset $measured]
  }
  verdict ${prefix}offset_bound_ps [expr {$widest <= 120}] [format %.1f $widest] "<=120"
  if {$unmatched} {
    verdict ${prefix}offset_match_ps 0 "$unmatched unmatched" "<=$tolerance"
  } else {
    verdict ${prefix}offset_match_ps [expr {$mismatch <= $tolerance}] [format %.1f $mismatch] "<=$tolerance"
  }
  verdict ${prefix}offset_reasons [expr {$unexplained == 0}] $unexplained "==0"
  puts "  [dict size $offsets] offsets listed"
}
