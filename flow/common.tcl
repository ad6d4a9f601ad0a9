# =============================================================================
# common.tcl : kit files, corners and stage settings
# =============================================================================

set level    $::env(MRS_LEVEL)
set root     $::env(MRS_ROOT)
set build    $::env(MRS_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(MRS_THREADS)

# Kit views
set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs    [lmap flavour {L R SL} { file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set sram_lef     $platform/lef/fakeregfile_64x64.lef
set sram_lib     $platform/lib/NLDM/fakeregfile_64x64.lib
set rank_views   $::env(MRS_RANK_VIEWS)

# Routing layers by level
if {$level eq "mrs_rank"} {
  set top_layer M5
} else {
  set top_layer M7
}

# Cells the flow never picks
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Slow and fast corners, each with every flavour and the macros' views
proc read_libraries {{corners {slow fast}}} {
  global platform sram_lib rank_views level
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get {slow SS fast FF typical TT} $corner]
    foreach flavour {LVT RVT SLVT} {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_$release
      }
    }
    if {$level eq "mrs_top"} {
      read_liberty -corner $corner $sram_lib
      read_liberty -corner $corner $rank_views/mrs_rank_$corner.lib
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lefs sram_lef rank_views level
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {$level eq "mrs_top"} {
    read_lef $sram_lef
    read_lef $rank_views/mrs_rank.lef
  }
}

# Repair's utilization limit, given for the rows that the macros leave
# free. The resizer counts the macros into its figure, and at the top the
# partitions and SRAMs alone cover 83% of the core.
proc max_utilization {percent} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
  }
  expr {100.0 * ($macro_area + $percent / 100.0 * ($core_area - $macro_area)) / $core_area}
}

# The flow's own hard stops end the stage with an error. The database goes
# aside for diagnosis, never under the stage's own name.
proc stop_stage {message} {
  global build
  if {[ord::get_db_block] ne "NULL"} {
    write_db $build/failed.odb
  }
  utl::error FLW 1 $message
}

# Constraints of the flow. A constraint that matches nothing stops the stage.
# The parasitics, a command run at global scope, come first, as sign-off
# reads them: the port budgets' reference registers are chosen from the
# clock arrivals, and without wires a register 17.5 ps later at FF was
# chosen (run signoff-top-5).
proc read_constraints {{tree 0} {parasitics {}}} {
  global root level platform
  source $platform/setRC.tcl
  # Clock wires go on M5, whose resistance is a third of the platform's
  # default clock estimate
  set_wire_rc -clock -layer M5
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
  # After the clock tree, port budgets count from the registers' mean
  # arrival, which the SDC measures only once this is set
  set ::clock_tree_built $tree
  utl::teeStringBegin
  read_sdc $root/constraints/$level.sdc
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    stop_stage "constraints: [join $warnings {; }]"
  }
}

# Scan chains by functional clock, as the level's SDC times their ends
if {$level eq "mrs_rank"} {
  set chains {core_clk {0 1 2 3 4} rd_clk {5 6} ring_clk {7}}
} else {
  set chains {core_clk {0 1 2 3 4 5 6} ring_clk {7}}
}
