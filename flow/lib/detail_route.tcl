# ============================================================================
# detail_route.tcl : detailed routing of the global routes
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage 5_1_global_route
source $rules_dir/padding.tcl

set_routing_layers \
    -signal [join $signal_layers -] \
    -clock  [join $clock_layers -]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
    -droute_end_iter $route_end_passes \
    -output_drc $report_dir/5_2_route_drc.rpt \
    -verbose 1

# The first routing is kept apart, since a routing that reads its wires
# back in a new session stopped on signal 11 while writing them (run 14's
# routing, after antenna repair)
write_db $build_dir/5_2_route_first.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in on the routed wires, in the router's own session, so that
# each further routing lays only the nets that the repair opened. The input
# ports' nets are dont_touch against repair_timing, which would also stop
# the repair from giving them a diode (ODB-0373).
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

set violations [check_antennas]
for {set round 1} {$violations > 0 && $round <= $route_antenna_rounds} {incr round} {
    utl::report "Antenna round $round: $violations nets"
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
    global_connect
    detailed_route \
        -droute_end_iter $route_end_passes \
        -output_drc $report_dir/5_2_route_drc.rpt \
        -verbose 1
    set violations [check_antennas -report_file $report_dir/5_2_antenna.rpt]
}
utl::report "Antenna nets after routing: $violations"

write_stage 5_2_route
