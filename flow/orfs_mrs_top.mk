# =============================================================================
# orfs_mrs_top.mk : ORFS synthesis settings for the top level
# =============================================================================

export PLATFORM            = asap7
export DESIGN_NAME         = mrs_top
export DESIGN_NICKNAME     = mrs_top
export VERILOG_FILES       = $(MRS_RTL_FILES)
export SDC_FILE            = $(MRS_ROOT)/constraints/mrs_top.sdc
export SYNTH_HDL_FRONTEND  = slang

# Libraries: slow corner for mapping, LVT flops and clock buffers
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# Mapping for speed: the stock adder map and the early ABC pass are slower
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_MEMORY_MAX_BITS  = 16384

# Hardened partition and SRAMs stay black boxes. The partition's Liberty
# stays out: a black box from Liberty has no parameters, and the RTL's
# instance names QUEUE_DEPTH.
export SYNTH_BLACKBOXES    = mrs_rank
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY     = fake.*
export SYNTH_CANONICALIZE_TCL = $(MRS_ROOT)/flow/synth_blackbox.tcl
