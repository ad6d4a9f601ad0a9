# =============================================================================
# repair_design_mrs_top.tcl : top design repair at global route
# =============================================================================

# repair_design on global-route parasitics ran for more than 25 minutes
# over the top's 26,000 nets, so the top keeps the clock-tree stage's repair
