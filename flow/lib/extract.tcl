# ============================================================================
# extract.tcl : parasitics and timing of the routed block
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage 5_2_route
set ::clock_tree_built 1
read_flow_constraints

# Extraction drops the router's patches from the database, so it runs in a
# session of its own, which writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/5_2_route.spef
}

set report_file $report_dir/5_2_route.rpt
file delete $report_file
report_corner_slack $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/5_2_paths.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report_dir/5_2_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_dir/5_2_paths.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} >> $report_dir/5_2_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_2_electrical.rpt
utl::report [exec cat $report_file]
