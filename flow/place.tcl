# =============================================================================
# place.tcl : global placement, scan chains and timing repair
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/floorplan.odb
read_constraints
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# =============================================================================
# Global placement
# =============================================================================

# Target density a few points above the floorplan's utilization, to leave
# room for repair buffers
if {$level eq "mrs_rank"} {
  set density 0.66
} else {
  set density 0.62
}
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

source $root/flow/scan_stitch.tcl

# Every port that switches gets its own buffer
buffer_ports -inputs -outputs

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
detailed_placement -max_displacement {50 20}
check_placement -verbose

write_db $build/place.odb
