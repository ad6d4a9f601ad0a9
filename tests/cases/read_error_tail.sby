# =============================================================================
# read_error_tail.sby : bounded check that error beats end a read
# =============================================================================

[tasks]
bmc

[options]
mode bmc
depth 40

[engines]
smtbmc yices

[script]
read -formal read_error_tail.sv
read -sv mrs_rank_read_check.sv mrs_rank_read_recovery.sv mrs_sync.sv
prep -top read_error_tail

# Paths from the repository root, where sby is run
[files]
tests/cases/read_error_tail.sv
rtl/mrs_rank_read_check.sv
rtl/mrs_rank_read_recovery.sv
rtl/mrs_sync.sv
