# ============================================================================
# eco.tcl : timing repair on the routed block, ahead of its rerouting
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
# Sign-off judges hold at tt as well, where run 12 missed by 0.295 ns against
# 0.156 ns at ff, so the ECO repairs at all three corners
dict set corner_libs typ tt_025C_1v80
read_corner_stage 5_2_route
set ::clock_tree_built 1
read_flow_constraints
source $rules_dir/padding.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
source [file join [file dirname [info script]] supply_vias.tcl]

# Grids built before pdn.tcl left out ring strap via stacks beside the
# grid's own have them removed here (see supply_vias.tcl)
foreach supply [list $power_net $ground_net] {
    set removed [remove_crowded_ring_vias [$block findNet $supply] $strap_layer]
    utl::report "Ring strap via stacks removed beside the grid's own on $supply: $removed"
}

# Ring sides that the grid of an older database left unjoined get their
# straps under the present rules (run 14: u_spectrum0's right VDD side, at
# a clearance of 1.0 um). Their reach into the rows crosses signal wires,
# so this is done only where every wire is routed again.
if {$eco_reroute_all} {
    source [file join [file dirname [info script]] ring_joins.tcl]
    set tech [ord::get_db_tech]
    utl::report "Ring straps added: [join_macro_rings 1]"
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The routed block's extraction, from a session of its own, since
# extraction drops the router's patches from the database
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/5_2_route.spef
}

set report_file $report_dir/5_3_eco.rpt
file delete $report_file
set report [open $report_file a]
puts $report "before"
close $report
report_corner_slack $report_file

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# What each instance and net looked like, to find the nets to reroute
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

set_routing_layers \
    -signal [join $signal_layers -] \
    -clock  [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {!$eco_reroute_all} {
    global_route -start_incremental
}

# insert_buffer legalises its buffer through the detailed placer, which
# stops on a division by zero (signal 8, in pointOffMacro) until it has been
# run once in the session. It is run with every cell locked, since on the
# routed placement it turned cells that optimize_mirroring had flipped back
# (MY to R0, R180 to MX) and left their wires off their pins (run 13).
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Port buffers
# The tree stage buffers every input. Databases routed before it did get
# their buffers here, since buffer_ports skips inputs under case analysis.
buffer_input_ports

# Routed wires slow the clock roots and leave slews over the SDC's limit.
# scan_mode is held at 0 by case analysis, which hides its wire from the
# repair, so the case is lifted for repair_design alone.
repair_clock_nets
repair_design_all_nets
source [file join [file dirname [info script]] clock_slew.tcl]
upsize_slow_clock_drivers
if {$useful_skew} {
    apply_useful_skew
    set report [open $report_file a]
    puts $report "useful skew, cells [llength [$block getInsts]]"
    close $report
    report_corner_slack $report_file
}
repair_timing -setup \
    -setup_margin $eco_setup_margin \
    -repair_tns 100 \
    -max_passes $repair_passes
repair_timing -hold \
    -hold_margin $hold_margin \
    -max_buffer_percent 5
source [file join [file dirname [info script]] hold_mend.tcl]
mend_hold_endpoints $hold_mend_threshold $hold_mend_setup_room $hold_mend_cell $hold_mend_limit

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net whose pins changed, moved or were resized are
# removed, so that the routers lay them again; with eco_reroute_all every
# signal and clock wire goes
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name  [$net getName]
    set dirty [expr {$eco_reroute_all || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getName]
        if {![dict exists $cells_before $cell] ||
            [dict get $cells_before $cell] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            set dirty 1
        }
    }
    if {$dirty} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
utl::report "ECO nets to reroute: $changed"

if {$eco_reroute_all} {
    # The whole block is routed globally again, as the global route stage
    # does, and antennas are repaired on those routes, so that the detailed
    # router lays the diodes' nets with the rest
    global_route \
        -congestion_iterations $congestion_passes \
        -congestion_report_file $report_dir/5_3_congestion.rpt \
        {*}[expr {$allow_congestion ? "-allow_congestion" : ""}] \
        -verbose
    global_connect
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }
    set diodes_before [llength [$block getInsts]]
    repair_antennas $diode_cell \
        -iterations $eco_antenna_passes \
        -ratio_margin $antenna_margin
    global_connect
    check_placement -verbose
    utl::report "Antenna repair on the global routes: [expr {[llength [$block getInsts]] - $diodes_before}] diodes"
} else {
    global_route -end_incremental \
        -congestion_report_file $report_dir/5_3_congestion.rpt \
        {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
    global_connect
}

# The repaired database, which eco_route.tcl routes
check_input_port_buffers
write_stage 5_3_eco_repair
set report [open $report_file a]
puts $report "repaired, cells [llength [$block getInsts]]"
close $report
report_corner_slack $report_file
