# =============================================================================
# orfs_mrs_rank.mk : ORFS synthesis settings for the partition
# =============================================================================

export PLATFORM            = asap7
export DESIGN_NAME         = mrs_rank
export DESIGN_NICKNAME     = mrs_rank
export VERILOG_FILES       = $(MRS_RTL_FILES)
export SDC_FILE            = $(MRS_ROOT)/constraints/mrs_rank.sdc
export SYNTH_HDL_FRONTEND  = slang

# Libraries: slow corner for mapping, LVT flops and clock buffers
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# Mapping for speed: the stock adder map and the early ABC pass are slower
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_MEMORY_MAX_BITS  = 16384
