# =============================================================================
# scan_netlist.tcl : logic netlist of a database for simulation
# =============================================================================

read_db $env(SCAN_DB)
set block [ord::get_db_block]

# Taps, fill and decaps drive nothing, and the kit has no model for them
set removed 0
foreach inst [$block getInsts] {
  set drives 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
      set drives 1
    }
  }
  if {!$drives} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

write_verilog $env(SCAN_NETLIST)
puts "scan: [$block getName] written with [llength [$block getInsts]] cells, $removed without outputs left out"
