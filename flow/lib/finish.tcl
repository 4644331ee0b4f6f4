# ============================================================================
# finish.tcl : filler cells, final database and hand-off views
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage $::env(FINAL_SOURCE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# A Verilog module may not give a net and a cell one name. insert_buffer
# gives both the same number, so that run 14's port_register_delay cells
# and their output nets shared names and Yosys stopped on the netlist. Such
# a net is renamed, with the cell's name kept.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new ${name}_net
        for {set index 1} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr index} {
            set new ${name}_net$index
        }
        $net rename $new
        incr renamed
    }
}
utl::report "Nets renamed apart from cells: $renamed"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set final_dir $build_dir/final
file mkdir $final_dir
write_db      $final_dir/$design.odb
write_def     $final_dir/$design.def
write_verilog $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_power.v

# ----------------------------------------------------------------------------
# Parasitics and timing at each corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $final_dir/$design.spef
}

set report_file $report_dir/6_final.rpt
file delete $report_file
report_corner_slack $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/6_final_paths.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report_dir/6_final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_dir/6_final_paths.rpt
utl::report [exec cat $report_file]

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution [expr {double([[$block getDieArea] dx]) / $units / 1600.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $report_dir/6_final.png
