# =============================================================================
# target_faults.tcl : databases and offset lists that break each target
# =============================================================================

# Usage: MRS_LEVEL=... TARGET_ODB=final.odb FAULT_DIR=dir FAULT_KIND=slvt|hold|utilization|clock|offsets|channel
#        openroad -exit tests/cases/target_faults.tcl
# One fault a session, so that every check meets exactly one fault.
set level $::env(MRS_LEVEL)
set kind  $::env(FAULT_KIND)
set out   $::env(FAULT_DIR)
file mkdir $out
read_db $::env(TARGET_ODB)
set block [ord::get_db_block]

proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Buffer between a pin and its net, at the pin's cell
proc insert_buffer {block iterm name master} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The first two registers by name whose names match
proc registers {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] < 2} {
    error "fewer than two registers match $pattern"
  }
  lmap entry [lrange [lsort -index 0 $found] 0 1] { lindex $entry 1 }
}

# The timer names a cell without the database's escapes
proc timer_name {inst} {
  string map {\\ {}} [$inst getName]
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# =============================================================================
# SLVT swaps
# =============================================================================

if {$kind eq "slvt"} {
  # Cells take their SLVT twin until 30% of cells are SLVT
  set cells [logic_cells $block]
  set wanted [expr {int(0.30 * [llength $cells])}]
  set slvt [llength [lsearch -all -glob [lmap inst $cells { [$inst getMaster] getName }] *_SL]]
  foreach inst $cells {
    if {$slvt >= $wanted} {
      break
    }
    set name [[$inst getMaster] getName]
    if {![regsub {_(R|L)$} $name {_SL} twin_name]} {
      continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr slvt
    }
  }
  puts "fault: $slvt of [llength $cells] cells SLVT"
  write_db $out/slvt.odb
}

# =============================================================================
# Hold buffers
# =============================================================================

if {$kind eq "hold"} {
  # Chains of four buffers with the hold prefix of repair_timing, ahead of
  # register inputs, until they add a fifth to the cell area
  set cell_area 0.0
  foreach inst [logic_cells $block] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight]}]
  set wanted [expr {int(ceil(0.20 * $cell_area / $buffer_area))}]
  set inserted 0
  foreach inst [$block getInsts] {
    if {$inserted >= $wanted} {
      break
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    foreach step {1 2 3 4} {
      insert_buffer $block $data hold_fault$inserted $buffer_master
      incr inserted
    }
  }
  puts "fault: $inserted hold buffers"
  write_db $out/hold.odb
}

# =============================================================================
# Utilization
# =============================================================================

if {$kind eq "utilization"} {
  # Die, core and rows grow north by a quarter of the core height
  set rows [$block getRows]
  set top_row [lindex [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} $rows] end]
  set core [$block getCoreArea]
  set die  [$block getDieArea]
  set pitch [[$top_row getSite] getHeight]
  set added [expr {[$core dy] / 4 / $pitch}]
  lassign [$top_row getOrigin] x y
  for {set index 1} {$index <= $added} {incr index} {
    set orient [expr {[$top_row getOrient] eq "R0" ? ($index % 2 ? "MX" : "R0") : ($index % 2 ? "R0" : "MX")}]
    odb::dbRow_create $block fault_row$index [$top_row getSite] $x [expr {$y + $index * $pitch}] \
      $orient [$top_row getDirection] [$top_row getSiteCount] [$top_row getSpacing]
  }
  set growth [expr {$added * $pitch}]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $growth}]]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $growth}]]
  puts "fault: $added rows added north of the core"
  write_db $out/utilization.odb
}

# =============================================================================
# Clock delay
# =============================================================================

if {$kind eq "clock"} {
  # Thirty buffers ahead of one register's clock pin, in the database and
  # in the netlist for flat timing. The partition's register is on rd_clk,
  # whose tree the top does not extend, so that flat timing shows the fault
  # before the top has a tree.
  set pattern [dict get {mrs_rank {^u_read\.u_capture\.} mrs_top {^u_read_fifo0\.pack}} $level]
  set register [lindex [registers $block $pattern] 0]
  set clock_pin [$register findITerm CLK]
  for {set index 0} {$index < 30} {incr index} {
    insert_buffer $block $clock_pin clock_fault$index $buffer_master
  }
  puts "fault: 30 buffers ahead of [timer_name $register]/CLK"
  write_db $out/clock.odb
  write_verilog $out/clock.v
}

# =============================================================================
# Offset lists
# =============================================================================

if {$kind eq "offsets"} {
  # One offset beyond 120 ps, and one without a reason
  set pattern [dict get {mrs_rank {^u_picker\.} mrs_top {^u_read_fifo0\.pack}} $level]
  lassign [lmap inst [registers $block $pattern] { timer_name $inst }] victim neighbour
  set channel [open $out/offsets.tsv w]
  puts $channel "# Faulty offset list"
  puts $channel [join {clock sink offset_ps path reason} \t]
  puts $channel [join [list core_clk $victim/CLK 150 "$victim to its fan-out" "time borrowed for the next stage"] \t]
  puts $channel [join [list core_clk $neighbour/CLK 30 "$neighbour to its fan-out"] \t]
  close $channel
  puts "fault: offset list with 150 ps and an entry without a reason"
}

# =============================================================================
# Channel
# =============================================================================

if {$kind eq "channel"} {
  # Every SRAM 5 um west, which widens the channel between the SRAM block and
  # the partitions past 12 um
  set shift [expr {5 * [$block getDefUnits]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x - $shift}] $y
      $inst setPlacementStatus $status
      incr moved
    }
  }
  puts "fault: $moved SRAMs 5 um west"
  write_db $out/channel.odb
}
