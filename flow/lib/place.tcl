# ============================================================================
# place.tcl : repair, legalization and placement reports
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source $build_dir/outline.tcl
read_stage 3_1_global_place
read_constraints

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# One tie cell for each load, beside it
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout $tie_library/$tie_cell/LO
repair_tie_fanout $tie_library/$tie_cell/HI

estimate_parasitics -placement
repair_design_all_nets
repair_timing -setup -repair_tns 100 -max_passes 4

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

source $rules_dir/padding.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells that repair added
global_connect
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    utl::error FLW 40 "[llength $floating] supply pins unconnected, first [lindex $floating 0]."
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $report_dir/3_place.rpt w]

# Slow corner setup
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts $report [format "setup_wns_ns        %.3f" [expr {min($wns, 0.0) * 1e9}]]
puts $report [format "setup_tns_ns        %.3f" [expr {$tns * 1e9}]]
puts $report [format "worst_slack_ns      %.3f" [expr {$wns * 1e9}]]

# Utilization over the L core
set core_area [expr {$core_l_area * $units * $units}]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set scale [expr {1.0 / $units / $units}]
puts $report [format "core_l_area_um2     %.0f" $core_l_area]
puts $report [format "cell_area_um2       %.0f" [expr {$cell_area * $scale}]]
puts $report [format "tap_area_um2        %.0f" [expr {$tap_area * $scale}]]
puts $report [format "macro_area_um2      %.0f" [expr {$macro_area * $scale}]]
puts $report [format "utilization_pct     %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "utilization_tap_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/3_place_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $report_dir/3_place_paths.rpt
utl::report [exec cat $report_dir/3_place.rpt]

# Layout picture, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution [expr {double([[$block getDieArea] dx]) / $units / 1600.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $report_dir/3_place.png

write_stage 3_place
