# ============================================================================
# eco_route.tcl : antenna repair and rerouting of the repaired routed block
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
dict set corner_libs typ tt_025C_1v80
read_corner_stage 5_3_eco_repair
set ::clock_tree_built 1
read_flow_constraints
source $rules_dir/padding.tcl

set block [ord::get_db_block]
set report_file $report_dir/5_3_eco.rpt

set_routing_layers \
    -signal [join $signal_layers -] \
    -clock  [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The first routing's antenna nets are repaired on its detailed wires ahead
# of the ECO's routing, so that one routing lays the diodes' nets and the
# repaired ones. Nets whose wires the repair stage removed have none to judge
# here; they are checked after routing. repair_antennas clears the global
# router's allow-congestion setting unless it is given again, and then
# marks the repaired nets' guides congested, which stopped run 12's ECO
# routing (DRT-0352).
# The input ports' nets are dont_touch against repair_timing, which would
# also stop the repair from giving them a diode (ODB-0373)
# With eco_reroute_all the repair stage has already repaired antennas on
# its global routes, and there are no detailed wires to judge here.
if {!$eco_reroute_all} {
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin -allow_congestion
    global_connect
}

# Pin access is worked out afresh once the diodes are in
pin_access

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# On run 13 the router stopped ten minutes in on a pin without an access
# point (DRT-1231), of a cell that the repair stage had resized and moved
# to another row. The stage is then run again (flow/pnr.mk) with the pins
# that the log names, and each such cell moves one site along its row
# where the site is free, or is mirrored in place, with its nets laid
# again.
set blocked_file [file join $build_dir 5_3_eco_blocked.txt]
if {[file exists $blocked_file]} {
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set stream [open $blocked_file r]
    set pins [lsort -unique [split [string trim [read $stream]] \n]]
    close $stream
    set nudged {}
    foreach pin $pins {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL" || $inst in $nudged} {
            continue
        }
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        foreach shift [list $step [expr {-$step}]] {
            set free 1
            set x0 [expr {[$box xMin] + $shift}]
            set x1 [expr {[$box xMax] + $shift}]
            foreach other [$block getInsts] {
                set obox [$other getBBox]
                if {$other ne $inst && [$obox xMin] < $x1 && [$obox xMax] > $x0 &&
                    [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setLocation [expr {$x + $shift}] $y
                lappend nudged $inst
                utl::report "Cell [$inst getName] moved [expr {double($shift) / [$block getDbUnitsPerMicron]}] um for pin access."
                break
            }
        }

        # A cell with no free site beside it is mirrored in place instead
        if {$inst ni $nudged} {
            set mirror [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
            $inst setLocationOrient $mirror
            $inst setLocation $x $y
            lappend nudged $inst
            utl::report "Cell [$inst getName] mirrored to $mirror for pin access."
        }
    }
    foreach inst $nudged {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    pin_access
}

detailed_route \
    -droute_end_iter $eco_route_end_passes \
    -output_drc $report_dir/5_3_eco_drc.rpt \
    -verbose 1

# Rerouted nets can break the antenna ratio again. On a routed block each
# further repair is one pass followed by a routing, as the router asks
# (GRT-0121), up to antenna_rounds of them.
set violations [check_antennas -report_file $report_dir/5_3_antenna.rpt]
for {set round 1} {$violations > 0 && $round <= $antenna_rounds} {incr round} {
    utl::report "Antenna round $round: $violations nets"
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin -allow_congestion
    global_connect
    detailed_route \
        -droute_end_iter $eco_route_end_passes \
        -output_drc $report_dir/5_3_eco_drc.rpt \
        -verbose 1
    set violations [check_antennas -report_file $report_dir/5_3_antenna.rpt]
}
utl::report "Antenna violations after the ECO: $violations"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_stage 5_3_eco

# The database is written ahead of extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
set report [open $report_file a]
puts $report "after, cells [llength [$block getInsts]]"
close $report
report_corner_slack $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/5_3_paths.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report_dir/5_3_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_dir/5_3_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_3_electrical.rpt
utl::report [exec cat $report_file]
