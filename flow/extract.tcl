# =============================================================================
# extract.tcl : parasitics of a routed database, in a session of its own
# =============================================================================

# Extraction drops the router's patches from the database in memory, so
# nothing is written back to the database here

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/$::env(MRS_SOURCE).odb

# One RC corner in the kit's rules, applied at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(MRS_SOURCE).spef
