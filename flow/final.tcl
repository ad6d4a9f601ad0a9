# =============================================================================
# final.tcl : final database, netlist, DEF and parasitics
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

read_libraries
read_db $build/$::env(MRS_SOURCE).odb
set block [ord::get_db_block]

# Written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# One RC corner in the kit's rules, applied at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
# Extraction alone leaves the timer without parasitics: the first routed
# report, without them, read +206.7 ps where sign-off read -19.3 ps
read_constraints 1 {read_spef $build/final.spef}
set_propagated_clock [all_clocks]

file mkdir $build/reports
set report $build/reports/final.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 >> $report
report_design_area >> $report
puts [exec cat $report]
