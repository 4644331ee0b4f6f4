# ============================================================================
# global_route.tcl : global routing, repair and antenna protection
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage 4_cts
set ::clock_tree_built 1
read_flow_constraints
source $rules_dir/padding.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The tree builder gives its trunk nets double spacing. Global routing
# takes such a rule off one congested net per round of its passes and
# starts the passes again (GRT-0273), so the rule is taken off every net.
# No rule of this script's own replaces it: a rule with each layer's own
# width and spacing, meant to let the trunks take met3 and met4 first, left
# the trunk guides' met3 and met4 share at 95.9% against 95.7% without it
# (run 14), and on run 17 the router took it off one notch-corner trunk per
# round of 30 passes, for six rounds and 80 minutes without an end. The
# trunks keep the clock layers of set_routing_layers below.
set plain_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr plain_nets
    }
}
utl::report "Non-default rule taken off $plain_nets clock nets."

set_routing_layers \
    -signal [join $signal_layers -] \
    -clock  [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

global_route \
    -congestion_iterations $congestion_passes \
    -congestion_report_file $report_dir/5_1_congestion.rpt \
    {*}[expr {$allow_congestion ? "-allow_congestion" : ""}] \
    -verbose

estimate_parasitics -global_routing
set report_file $report_dir/5_1_global_route.rpt
file delete $report_file
report_corner_slack $report_file
report_checks -path_delay min -corner slow -format full_clock_expanded -digits 3

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Repairs reroute only the nets that they touch
if {$repair_after_global_route} {
    global_route -start_incremental
    repair_design
    repair_timing -setup \
        -setup_margin $setup_margin \
        -repair_tns 100 \
        -max_passes $repair_passes
    repair_timing -hold \
        -hold_margin $hold_margin \
        -max_buffer_percent 20
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $report_dir/5_1_congestion_repair.rpt \
        {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
}

# Hold is repaired again on the global routes' parasitics, at every corner,
# so that the ECO stage sees only what detailed routing changes. Only the
# new buffers move in legalization.
if {$hold_repair_after_global_route} {
    global_route -start_incremental
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
        }
    }
    # With overflow left in the routes, the resizer reroutes the nets near
    # every congested gcell after each buffer it adds (a stack trace of run
    # 17's stage: RepairHold::makeHoldDelay to
    # FastRouteCore::getCongestionNets), so its hold repair is optional
    # here, and the delay cells of hold_mend.tcl, which the router takes
    # in one incremental round, can take the whole margin.
    if {$global_route_hold_resizer} {
        repair_timing -hold \
            -hold_margin $hold_margin \
            -max_buffer_percent 5
    }
    # insert_buffer legalizes each cell it adds, which needs the legalizer's
    # grid: without a detailed placement in the session it stopped on
    # signal 8 in Opendp::pointOffMacro (run 17). The cells are legal, so
    # this moves none.
    if {!$global_route_hold_resizer} {
        detailed_placement
    }
    source [file join [file dirname [info script]] hold_mend.tcl]
    mend_hold_endpoints $global_route_hold_mend_threshold $hold_mend_setup_room \
        $hold_mend_cell $global_route_hold_mend_limit 1
    foreach inst $placed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental \
        -congestion_report_file $report_dir/5_1_congestion_hold.rpt \
        {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
}

global_connect
estimate_parasitics -global_routing
report_corner_slack $report_file
report_checks -path_delay min -corner slow -format full_clock_expanded -digits 3

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The input ports' nets are dont_touch against repair_timing, which would
# also stop the repair from giving them a diode (ODB-0373). The repair
# clears the router's allow-congestion setting unless it is given again.
if {$antenna_repair_at_global_route} {
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }
    # Clock nets stay out of the repair. A diode or a jumper on a clock net
    # slows its branch against the rest of the tree: on run 26's global
    # routes the repair put 163 diodes on 102 clock nets, and setup at ss
    # fell from -1.000 to -2.983 ns inside a lane. Special nets are skipped
    # by the repair, so the clock nets are marked special for its duration.
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
            $net setSpecial
            lappend clock_nets $net
        }
    }
    set before [llength [$block getInsts]]
    repair_antennas $diode_cell \
        -iterations $antenna_passes \
        -ratio_margin $antenna_margin \
        {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
    foreach net $clock_nets {
        $net clearSpecial
    }
    utl::report "Antenna repair on the global routes: [expr {[llength [$block getInsts]] - $before}] diodes, [llength $clock_nets] clock nets left out"

    # The repair's own legalization put diodes beside padded cells (58
    # padding failures in check_placement on run 17), so the block is
    # legalized again with the padding and the moved nets routed again.
    # Only the diodes move.
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"
            && [[$inst getMaster] getName] ne $diode_cell} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $report_dir/5_1_congestion_antenna.rpt \
        {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    estimate_parasitics -global_routing
    report_corner_slack $report_file
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final routing
# ----------------------------------------------------------------------------

# The incremental rounds above reroute the nets that they touch, and some
# came back with long detours: on run 26 the clock net of clkbuf_gate_37,
# whose loads lie 280 um apart, ran up into the short leg and back, and a
# buffer behind it took 1.87 ns, which left hold at -1.340 ns at ss and
# setup at -2.155 ns. A full routing of that stage's database read -0.239
# and -1.294 ns. Every net is therefore routed again here, and the antenna
# nets that the new routes leave go to the routing stage's repair.
global_route \
    -congestion_iterations $congestion_passes \
    -congestion_report_file $report_dir/5_1_congestion_final.rpt \
    {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
utl::report "Antenna nets on the final global routes: [check_antennas]"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack $report_file
set report [open $report_file a]
puts $report "cells [llength [$block getInsts]]"
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/5_1_paths.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report_dir/5_1_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_dir/5_1_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_electrical.rpt
utl::report [exec cat $report_file]

write_stage 5_1_global_route
