# ============================================================================
# hold_mend.tcl : delay cells on hold endpoints that repair left
# ============================================================================

# repair_timing -hold stops with RSZ-0064 on a few endpoints in each round
# (run 15's global routes: u_output.result_word[4]_reg/SCD at -0.045 ns).
# Each register data pin still under the hold margin at any corner, with
# setup room to spare at every corner, gets one delay cell ahead of it.
#
# With placement_estimates set, the cells go in on placement estimates once
# the endpoints are listed: on global-route parasitics each insert_buffer
# reroutes the nets near every congested gcell (run 17's junction), and
# no cell was in after 4 minutes. The caller estimates the
# parasitics again afterwards.
proc mend_hold_endpoints {margin_ns setup_room_ns cell limit {placement_estimates 0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set short {}
    foreach pin [all_registers -data_pins] {
        set hold [get_property $pin slack_min]
        if {$hold eq "INF" || $hold >= $margin_ns} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $setup_room_ns} {
            utl::report "Hold endpoint [get_full_name $pin] at $hold ns left alone: setup slack $setup ns"
            continue
        }
        lappend short [list [get_full_name $pin] $hold]
    }
    set short [lsort -real -index 1 $short]
    if {[llength $short] > $limit} {
        utl::warn FLW 21 "[llength $short] hold endpoints under $margin_ns ns; the worst $limit are mended"
        set short [lrange $short 0 [expr {$limit - 1}]]
    }

    if {$placement_estimates} {
        estimate_parasitics -placement
    }
    set count 0
    foreach entry $short {
        lassign $entry name hold
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer \
            -buffer_cell $cell \
            -load_pins   [list $pin] \
            -location    [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name hold_mend \
            -net_name    hold_mend_net
        utl::report "Hold endpoint $name at $hold ns: $cell added"
        incr count
    }
    return $count
}
