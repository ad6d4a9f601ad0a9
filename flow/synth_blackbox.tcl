# =============================================================================
# synth_blackbox.tcl : partition instances without parameters
# =============================================================================

# The partition is a black box here, and the frontend hands its instances
# every parameter of the module, local ones too. They are dropped, so that
# the netlist links in OpenROAD as plain macro instances.
set names {}
foreach line [split [tee -q -s result.string dump t:mrs_rank] "\n"] {
  if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
    dict set names $name 1
  }
}
foreach name [dict keys $names] {
  setparam -unset $name t:mrs_rank
}
