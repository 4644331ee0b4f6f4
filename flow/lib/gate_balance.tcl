# ============================================================================
# gate_balance.tcl : each clock gate's registers brought to the clock's mean
# ============================================================================

# Used by cts.tcl after the tree and its slew repair, with ports.tcl sourced,
# the constraints read and placement parasitics estimated. Settings are in
# layout.tcl under Clock gates.
#
# The tree builder balances each gate's subtree apart from the others, by
# delay buffers above the gate, and the long-wire repeaters and slew splits
# that follow it change the latencies again. On run 16's placement, with
# the gates at their registers (clone_gates.tcl), the registers of
# u_bch_gate had their clock 2.4 ns after those of its clone
# clkgate_copy_120_3: six delay buffers and two repeaters lay above the one,
# three delay buffers below the other. A path between them missed setup by
# 0.39 ns after the tree's repair, and such skew is paid again in hold
# buffers.
#
# Each pass times the tree at the first corner and takes each gate whose
# registers' mean arrival lies beyond the tolerance from the mean arrival of
# all the clock's registers (the reference that the port budgets count from
# too):
# - late: the gate's clock pin moves up the tree above it, through a new
#   buffer, to the nearest net that is early enough, which leaves the delay
#   buffers that fed only this gate idle, and they go;
# - early: a delay cell goes on the gate's clock pin.
# A gate inside another gate's domain waits while that gate is still off,
# since it moves with it.

proc gate_domain_registers {latencies clock} {
    # {gate name {pins}} for the registers of each gate's own domain
    set domains [dict create]
    dict for {pin corners} [dict get $latencies $clock] {
        set gate [domain_root [sta::sta_to_db_pin $pin]]
        if {$gate eq "NULL" || ![is_clock_gate $gate]} {
            continue
        }
        dict lappend domains [$gate getName] [dict get $corners $::port_register_corner]
    }
    return $domains
}

proc balance_clock_gates {} {
    set ::port_register_corner [lindex [dict keys $::corner_libs] 0]
    set ::port_register_tolerance [expr {$::clock_gate_tolerance_ns * 1e-9}]
    set ::port_register_measured [dict create]
    set tolerance $::port_register_tolerance
    set macros [::clock_arrival::macros]
    set total_moved 0
    set total_delayed 0

    # Each pass takes half of every gate's offset. A move or a delay cell
    # loads the nets above it and shifts the other gates there, and full
    # steps swung back and forth: on run 26's tree the worst offset went
    # from 0.37 ns in pass 3 to 0.57 in pass 4, and the last pass's changes
    # left lane gates up to 1.2 ns late.
    set step 0.5

    for {set pass 1} {$pass <= $::clock_gate_passes} {incr pass} {
        estimate_parasitics -placement
        set latencies [::clock_arrival::latencies $macros]
        set off [dict create]
        set worst 0.0
        dict for {clock pins} $latencies {
            set sum 0.0
            dict for {pin corners} $pins {
                set sum [expr {$sum + [dict get $corners $::port_register_corner]}]
            }
            set mean [expr {$sum / [dict size $pins]}]
            dict for {name times} [gate_domain_registers $latencies $clock] {
                set offset [expr {[::tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
                set worst [expr {max($worst, abs($offset))}]
                if {abs($offset) > $tolerance} {
                    dict set off $name [list $offset $clock]
                }
            }
        }
        utl::report [format "Clock gates, pass %d: worst domain offset %.3f ns, %d gates off" \
            $pass [expr {$worst * 1e9}] [dict size $off]]
        if {![dict size $off]} {
            break
        }

        # Only gates whose outer gate is in place act in this pass
        set early {}
        set late {}
        dict for {name entry} $off {
            set gate [$::block findInst $name]
            set input [clock_input $gate]
            set outer [domain_root $input]
            if {$outer ne "NULL" && [dict exists $off [$outer getName]]} {
                continue
            }
            lassign $entry offset clock
            # A gate passes the clock's rising edge, upright
            set edge rise
            if {$offset < 0} {
                lappend early [list $input $offset]
            } else {
                lappend late [list $gate $input $offset $clock $edge]
            }
        }

        # insert_buffer stops on parasitics that odb edits have left stale
        # (EST-0104), so delay cells go in ahead of the moves
        set changes 0
        foreach entry $early {
            lassign $entry input offset
            set cell [delay_cell_for [expr {-$offset * $step}]]
            if {$cell ne ""} {
                add_clock_delay $input $cell clock_gate_delay
                incr changes
                incr total_delayed
            }
        }
        # A gate already on a tap of its own moves up from the tap's input,
        # less the tap's delay, since the new tap brings that delay again:
        # on run 21's tree 53 gates stayed 0.45 ns late after six passes,
        # each pass's gain spent on the next tap.
        foreach entry $late {
            lassign $entry gate input offset clock edge
            set time [expr {[clock_arrival_at $input $clock $edge] - $offset * $step + $tolerance / 2}]
            set from $input
            set tap [net_driver [$input getNet]]
            if {$tap ne "NULL" && [string match port_register_tap_* [[$tap getInst] getName]]} {
                set from [buffer_input [$tap getInst]]
                set time [expr {$time - [clock_arrival_at $input $clock $edge] + [clock_arrival_at $from $clock $edge]}]
            }
            set net [clock_net_by $from $clock $edge $time]
            if {$net eq "NULL"} {
                utl::warn FLW 83 "No earlier clock net above gate [$gate getName], [format %.3f [expr {$offset * 1e9}]] ns late."
                continue
            }
            tap_clock_net $input $net
            incr changes
            incr total_moved
        }
        if {!$changes} {
            utl::report "Clock gates: no further change brings the rest within the tolerance."
            break
        }
    }
    estimate_parasitics -placement
    utl::report "Clock gates balanced: $total_moved moved up the tree, $total_delayed delay cells."
    report_gate_offsets
}

proc report_gate_offsets {} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set worst 0.0
    set off 0
    dict for {clock pins} $latencies {
        set sum 0.0
        dict for {pin corners} $pins {
            set sum [expr {$sum + [dict get $corners $::port_register_corner]}]
        }
        set mean [expr {$sum / [dict size $pins]}]
        dict for {name times} [gate_domain_registers $latencies $clock] {
            set offset [expr {[::tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
            set worst [expr {max($worst, abs($offset))}]
            if {abs($offset) > $::port_register_tolerance} {
                incr off
            }
        }
    }
    utl::report [format "Clock gates after the balance: worst domain offset %.3f ns, %d gates off" \
        [expr {$worst * 1e9}] $off]
}
