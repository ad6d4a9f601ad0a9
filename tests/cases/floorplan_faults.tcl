# =============================================================================
# floorplan_faults.tcl : placed database with floorplan and scan faults
# =============================================================================

# Usage: MRS_ODB=placed.odb MRS_FAULTY=faulty.odb openroad -exit tests/cases/floorplan_faults.tcl
# The floorplan check must fail on the result: one DFI pin moves to the north
# edge and one scan cell leaves its chain. At the top, one SRAM of the east
# column is also mirrored, a row crosses the partition stack and a host pin
# of subchannel 0 moves to the south half.
read_db $::env(MRS_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# DFI pin on the north edge
foreach bterm [$block getBTerms] {
  if {[string match dfi* [$bterm getName]]} {
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
    puts "fault: [$bterm getName] on the north edge"
    break
  }
}

# Scan cell off its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "fault: [$inst getName] off its chain"
    break
  }
}

if {[$block getName] eq "mrs_top"} {
  # East SRAM mirrored in place
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [$inst getOrient] eq "R0"} {
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setOrient MY
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      puts "fault: [$inst getName] mirrored"
      break
    }
  }

  # Row across the stack in the gap south of u_rank0
  set partition [$block findInst u_rank0]
  set box [$partition getBBox]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set sites [expr {[$box getDX] / [$site getWidth]}]
  odb::dbRow_create $block fault_row $site [$box xMin] [expr {[$box yMin] - [$site getHeight]}] R0 HORIZONTAL \
    $sites [$site getWidth]
  puts "fault: row of $sites sites south of u_rank0"

  # Host pin of subchannel 0 near the south edge
  set bterm [$block findBTerm host0_cmd_valid]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  set y [expr {[$die yMin] + ([$die yMax] - [$die yMin]) / 8}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [$die xMin] $y [expr {[$die xMin] + $width}] [expr {$y + $height}]
  puts "fault: host0_cmd_valid in the south half"
}

write_db $::env(MRS_FAULTY)
