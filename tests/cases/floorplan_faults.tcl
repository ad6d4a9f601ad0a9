# =============================================================================
# floorplan_faults.tcl : placed database with floorplan and scan faults
# =============================================================================

# Usage: MRS_ODB=placed.odb MRS_FAULTY=faulty.odb openroad -exit tests/cases/floorplan_faults.tcl
# The floorplan check must fail on the result: one DFI pin moves to the north
# edge and one scan cell leaves its chain.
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

write_db $::env(MRS_FAULTY)
