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

# The tree builder gives its trunk nets double spacing. Where those nets
# meet congestion, global routing takes the rule off one net at a time and
# starts its passes again, still going after 25 minutes, so the rule is
# taken off every net here.
set plain_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr plain_nets
    }
}
utl::report "Non-default rule taken off $plain_nets clock nets."

# Trunk nets are clock nets without a register clock pin, as the router
# finds them
set register_clock {}
proc is_register_clock {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::register_clock $key]} {
        set lib_pins [get_lib_pins -quiet $key]
        dict set ::register_clock $key \
            [expr {[llength $lib_pins] && [get_property [lindex $lib_pins 0] is_register_clock]}]
    }
    return [dict get $::register_clock $key]
}

set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        lappend trunk_nets $net
    }
}

# Trunk nets get a rule with each layer's own width and spacing. The router
# assigns layers to nets with a rule first, so the trunks take met3 and met4
# before the signals fill them. Without it they came last and dropped 2.7 mm
# to met1 and met2 where those layers were full (run 13).
set tech [ord::get_db_tech]
set trunk_rule [odb::dbTechNonDefaultRule_create $block trunk_tracks]
set bottom [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top    [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
for {set level $bottom} {$level <= $top} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
    $layer_rule setWidth   [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
}

# A trunk with two or more pins inside one reserved band has no vertical
# layer there (see band_clocks.tcl) and overflows whatever its rule. The
# router takes the rule off one congested net per round of passes and
# starts again, which on run 17 ran five rounds of 30 passes for such
# nets, so they get no rule.
source $rules_dir/bands.tcl
set units [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] band_clocks.tcl]
set band_trunks 0
foreach net $trunk_nets {
    set inside [dict create]
    foreach iterm [$net getITerms] {
        set index [band_index [$iterm getInst]]
        if {$index >= 0} {
            dict incr inside $index
        }
    }
    if {[llength $inside] && [tcl::mathfunc::max {*}[dict values $inside]] >= 2} {
        incr band_trunks
    } else {
        $net setNonDefaultRule $trunk_rule
    }
}
utl::report "Track rule put on [expr {[llength $trunk_nets] - $band_trunks}] trunk nets, $band_trunks across a band left without."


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
    repair_timing -hold \
        -hold_margin $hold_margin \
        -max_buffer_percent 5
    source [file join [file dirname [info script]] hold_mend.tcl]
    mend_hold_endpoints $hold_mend_threshold $hold_mend_setup_room $hold_mend_cell $hold_mend_limit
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
    set before [llength [$block getInsts]]
    repair_antennas $diode_cell \
        -iterations $antenna_passes \
        -ratio_margin $antenna_margin \
        {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
    utl::report "Antenna repair on the global routes: [expr {[llength [$block getInsts]] - $before}] diodes"
}
global_connect
check_placement -verbose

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
