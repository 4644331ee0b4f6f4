# ============================================================================
# ports.tcl : port register clock arrival and input port buffers
# ============================================================================

# Used by cts.tcl and eco.tcl, with block set, constraints read and
# parasitics estimated. Settings are in layout.tcl under Port registers.

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc timing_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clock pins of registers that end a timed path from an input or start a
# path to an output, which sign-off's port skew check holds to the mean
proc port_register_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {![sta::is_clock_src [sta::get_port_pin $port]]} {
            lappend inputs $port
        }
    }
    set pins [dict create]
    foreach end [find_timing_paths -from $inputs -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_check] || [$end is_latch_check]} {
            dict set pins [get_full_name [[$end target_clk_path] pin]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {![$pin is_top_level_port]} {
            dict set pins [get_full_name $pin] 1
        }
    }
    return $pins
}

# Nets above a clock pin through non-inverting buffers, nearest first, each
# with the buffer input that it drives. The walk stops at a clock gate, an
# inverter or the port, so every net returned is in the pin's own domain.
proc clock_nets_above {iterm} {
    set above {}
    set net [$iterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set input [buffer_input [$driver getInst]]
        set net [$input getNet]
        lappend above [list $net $input]
    }
    return $above
}

# The cell that drives the top of a clock pin's domain, or NULL at the port
proc domain_root {iterm} {
    set above [clock_nets_above $iterm]
    set net [expr {[llength $above] ? [lindex $above end 0] : [$iterm getNet]}]
    set driver [net_driver $net]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc clock_arrival_at {iterm clock edge} {
    set pin [timing_pin $iterm]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
    return [dict get $found $clock $::port_register_corner]
}

# A buffer left without loads goes, and so on up the tree
proc remove_idle_buffers {net} {
    while {![llength [net_loads $net]] && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return
        }
        set next [[buffer_input [$driver getInst]] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set net $next
    }
}

proc move_clock_pin {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    remove_idle_buffers $old
}

# The pin hangs on the net through a new clock buffer beside the net's
# driver, so that the net takes one more input and not the wire to the pin
proc tap_clock_net {iterm net} {
    set master [[ord::get_db] findMaster [lindex $::clock_buffers end]]
    set index 0
    while {[$::block findInst port_register_tap_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $::block $master port_register_tap_$index]
    set output [odb::dbNet_create $::block port_register_tap_${index}_net]
    $output setSigType CLOCK
    set driver [net_driver $net]
    set beside [expr {$driver eq "NULL" ? [$iterm getInst] : [$driver getInst]}]
    lassign [$beside getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $net
        } elseif {[$pin isOutputSignal]} {
            $pin connect $output
        }
    }
    move_clock_pin $iterm $output
}

# A copy of a clock gate for some of its registers: the same master, enable
# and test enable, its clock from a tap on the given net, beside the
# registers, which leave their own tree for its output
proc port_register_gate {gate net iterms} {
    set index 0
    while {[$::block findInst port_register_gate_$index] ne "NULL"} {
        incr index
    }
    set copy [odb::dbInst_create $::block [$gate getMaster] port_register_gate_$index]
    set output [odb::dbNet_create $::block port_register_gate_${index}_net]
    $output setSigType CLOCK
    foreach pin [$gate getITerms] {
        set name [[$pin getMTerm] getName]
        set target [$copy findITerm $name]
        if {[$pin isOutputSignal]} {
            $target connect $output
        } elseif {[[$pin getMTerm] getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} {
            # The clock input starts on the gate's own clock net, from
            # which tap_clock_net below moves it
            $target connect [$pin getNet]
        }
    }
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    $copy setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
    $copy setPlacementStatus PLACED
    foreach iterm $iterms {
        move_clock_pin $iterm $output
    }
    tap_clock_net [clock_input $copy] $net
    return $copy
}

# The nearest net above a clock pin, in its domain, whose clock arrives by
# the given time; NULL if none does
proc clock_net_by {iterm clock edge time} {
    foreach entry [clock_nets_above $iterm] {
        lassign $entry net input
        if {[clock_arrival_at $input $clock $edge] <= $time} {
            return $net
        }
    }
    return NULL
}

# A delay cell's delay as measured in an earlier pass, or as set
proc cell_delay {cell} {
    if {[dict exists $::port_register_measured $cell]} {
        return [dict get $::port_register_measured $cell]
    }
    return [expr {[dict get $::port_register_delays $cell] * 1e-9}]
}

# The longest delay cell that passes a shortfall by no more than the
# tolerance, or none
proc delay_cell_for {shortfall} {
    set chosen {}
    set best 0.0
    foreach cell [dict keys $::port_register_delays] {
        set delay [cell_delay $cell]
        if {$delay <= $shortfall + $::port_register_tolerance && $delay > $best} {
            set chosen $cell
            set best $delay
        }
    }
    return $chosen
}

# A delay cell on one clock pin, named from base; used for port registers
# here and by useful_skew.tcl
proc add_clock_delay {iterm cell {base port_register_delay}} {
    set units [$::block getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer \
        -buffer_cell $cell \
        -load_pins   [list [timing_pin $iterm]] \
        -location    [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $base \
        -net_name    ${base}_net
    [$iterm getNet] setSigType CLOCK
}

# Each pass times the tree at the first corner and acts on the port
# registers beyond the tolerance from their clock's mean arrival:
# - early: a delay cell on the register's own clock pin
# - late: the pin, or its leaf buffer, moves up its own domain to the
#   nearest net that is early enough, and a later pass adds delay if it
#   overshoots
# - late at the top of its domain: the clock gate's own clock pin moves up
#   the tree above it by the median lateness of its port registers, through
#   a new buffer, which moves its whole domain earlier
proc balance_port_registers {} {
    set ::port_register_corner [lindex [dict keys $::corner_libs] 0]
    set ::port_register_tolerance [expr {$::port_register_tolerance_ns * 1e-9}]
    set ::port_register_measured [dict create]
    set ports [port_register_pins]
    set macros [::clock_arrival::macros]

    for {set pass 1} {$pass <= $::port_register_passes} {incr pass} {
        estimate_parasitics -placement
        set early {}
        set late {}
        set shorter {}
        set slow {}
        set worst 0.0
        dict for {clock pins} [::clock_arrival::latencies $macros] {
            set sum 0.0
            dict for {pin corners} $pins {
                set sum [expr {$sum + [dict get $corners $::port_register_corner]}]
            }
            set mean [expr {$sum / [dict size $pins]}]

            dict for {pin corners} $pins {
                if {![dict exists $ports [get_full_name $pin]]} {
                    continue
                }
                set offset [expr {[dict get $corners $::port_register_corner] - $mean}]
                set worst [expr {max($worst, abs($offset))}]
                set iterm [sta::sta_to_db_pin $pin]
                set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]

                # Delay cells are measured where they stand
                set driver [net_driver [$iterm getNet]]
                set delayed [expr {$driver ne "NULL" && [llength [net_loads [$iterm getNet]]] == 1 &&
                                   [dict exists $::port_register_delays [[[$driver getInst] getMaster] getName]]}]
                if {$delayed} {
                    set driver [$driver getInst]
                    set delay [expr {[clock_arrival_at $iterm $clock $edge] - [clock_arrival_at [buffer_input $driver] $clock $edge]}]
                    dict set ::port_register_measured [[$driver getMaster] getName] $delay
                }

                # A pin that a move left at the end of a long wire gets a tap
                # beside its driver
                set tapped [expr {$driver ne "NULL" && !$delayed &&
                                  [string match port_register_tap_* [[$driver getInst] getName]]}]
                if {!$delayed && !$tapped && [get_property $pin slew_max] > $::clock_slew_target_ns} {
                    lappend slow $iterm
                    continue
                }

                if {abs($offset) <= $::port_register_tolerance} {
                    continue
                }
                if {$offset < 0} {
                    lappend early [list $iterm $offset]
                } elseif {$delayed} {
                    lappend shorter [list $iterm $driver $offset $delay]
                } else {
                    lappend late [list $iterm $offset $clock $edge]
                }
            }
        }

        # A leaf net whose loads are half or more late port registers moves
        # up at its buffer, so that no net above gathers their pins
        set leaves [dict create]
        foreach entry $late {
            dict lappend leaves [[lindex $entry 0] getNet] $entry
        }
        set moves {}
        set gates [dict create]
        dict for {leaf entries} $leaves {
            set driver [net_driver $leaf]
            if {2 * [llength $entries] >= [llength [net_loads $leaf]] &&
                $driver ne "NULL" && [is_buffer [$driver getInst]]} {
                set entries [lsort -real -index 1 $entries]
                lassign [lindex $entries [expr {[llength $entries] / 2}]] - offset clock edge
                set entries [list [list [buffer_input [$driver getInst]] $offset $clock $edge]]
            }
            foreach entry $entries {
                lassign $entry iterm offset clock edge
                set time [expr {[clock_arrival_at $iterm $clock $edge] - $offset + $::port_register_tolerance / 2}]
                set net [clock_net_by $iterm $clock $edge $time]
                if {$net ne "NULL"} {
                    lappend moves [list $iterm $net]
                    continue
                }
                set gate [domain_root $iterm]
                if {$gate ne "NULL" && [clock_input $gate] ne "NULL"} {
                    dict lappend gates $gate [list $offset $clock $edge $iterm]
                } else {
                    utl::warn FLW 80 "[[$iterm getInst] getName] is [format %.3f [expr {$offset * 1e9}]] ns late at the top of its tree."
                }
            }
        }

        utl::report [format "Port registers, pass %d: worst offset %.3f ns, %d early, %d late, %d over-delayed, %d slow, %d clock gates late" \
            $pass [expr {$worst * 1e9}] [llength $early] [llength $late] [llength $shorter] [llength $slow] [dict size $gates]]
        if {![llength $early] && ![llength $late] && ![llength $shorter] && ![llength $slow]} {
            return
        }

        # insert_buffer stops on parasitics that odb edits have left stale
        # (EST-0104), so delay cells go in ahead of the pin moves
        set changes 0
        foreach entry $early {
            lassign $entry iterm offset
            set cell [delay_cell_for [expr {-$offset}]]
            if {$cell ne ""} {
                add_clock_delay $iterm $cell
                incr changes
            }
        }

        # Late port registers behind a gate with no earlier net in its domain
        # get a copy of the gate of their own, on an earlier net above it.
        # Moving the gate itself took its whole domain along: on run 19 the
        # move of u_lane_gate[12] for one port register put that lane's
        # other gated registers 1.46 ns after its own, on the worst setup
        # path after the tree. A copy computes the same gated clock. A copy
        # that is still late moves up itself, from its tap's input and less
        # the tap's delay, since its domain is only those registers: on run
        # 22 copies of copies on the same net gained nothing in seven
        # passes. The rest of the pass goes on, since a copy moves no other
        # register. The copies are odb edits, so they follow the delay
        # cells.
        set gate_changes 0
        dict for {gate entries} $gates {
            set entries [lsort -real -index 0 $entries]
            lassign [lindex $entries [expr {[llength $entries] / 2}]] offset clock edge
            set input [clock_input $gate]
            set time [expr {[clock_arrival_at $input $clock $edge] - $offset + $::port_register_tolerance / 2}]
            set copied [string match port_register_gate_* [$gate getName]]
            set from $input
            set tap [net_driver [$input getNet]]
            if {$copied && $tap ne "NULL" && [string match port_register_tap_* [[$tap getInst] getName]]} {
                set from [buffer_input [$tap getInst]]
                set time [expr {$time - [clock_arrival_at $input $clock $edge] + [clock_arrival_at $from $clock $edge]}]
            }
            set net [clock_net_by $from $clock $edge $time]
            if {$net eq "NULL"} {
                utl::warn FLW 81 "No earlier clock net above gate [$gate getName]."
                continue
            }
            if {$copied} {
                tap_clock_net $input $net
                incr gate_changes
                utl::report "Clock gate copy [$gate getName] moved up to [$net getName]."
            } else {
                set copy [port_register_gate $gate $net [lmap entry $entries {lindex $entry 3}]]
                incr gate_changes
                utl::report "Clock gate [$gate getName]: copy [$copy getName] on [$net getName] for [llength $entries] port registers."
            }
        }
        incr changes $gate_changes
        foreach entry $moves {
            lassign $entry iterm net
            move_clock_pin $iterm $net
            incr changes
        }
        foreach iterm $slow {
            tap_clock_net $iterm [$iterm getNet]
            incr changes
        }

        # A delay cell that overshoots gives way to the one nearest the
        # delay wanted, or goes, unless it is itself the nearest
        foreach entry $shorter {
            lassign $entry iterm driver offset delay
            set wanted [expr {$delay - $offset}]
            set current [[$driver getMaster] getName]
            set chosen {}
            set best [expr {abs($wanted)}]
            foreach cell [dict keys $::port_register_delays] {
                set error [expr {abs(($cell eq $current ? $delay : [cell_delay $cell]) - $wanted)}]
                if {$error < $best} {
                    set chosen $cell
                    set best $error
                }
            }
            if {$chosen eq $current} {
                continue
            }
            if {$chosen ne ""} {
                $driver swapMaster [[ord::get_db] findMaster $chosen]
            } else {
                move_clock_pin $iterm [[buffer_input $driver] getNet]
            }
            incr changes
        }
        if {!$changes} {
            utl::report "Port registers: no further change brings the rest within the tolerance."
            return
        }
    }
    estimate_parasitics -placement
    utl::warn FLW 82 "Port registers still beyond the tolerance after $::port_register_passes passes."
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Input ports, the clocks aside, whose net does not lead to exactly one
# buffer. Antenna diodes are not loads.
proc unbuffered_input_ports {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [sta::is_clock_src [sta::get_port_pin [get_ports [$bterm getName]]]]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [set loads [net_loads $net]]]} {
            continue
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# A buffer goes in beside each unbuffered input, toward its loads. Every
# input's net is then set dont_touch, which keeps repair_timing from taking
# the buffer out again or adding loads in front of it.
proc buffer_input_ports {} {
    set units [$::block getDbUnitsPerMicron]
    set inset [expr {$::port_buffer_inset * $units}]
    set added 0
    foreach name [unbuffered_input_ports] {
        set bterm [$::block findBTerm $name]
        set net [$bterm getNet]
        set pin [$bterm getBBox]
        set px [$pin xCenter]
        set py [$pin yCenter]
        set sum_x 0.0
        set sum_y 0.0
        set loads [net_loads $net]
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set dx [expr {$sum_x / [llength $loads] - $px}]
        set dy [expr {$sum_y / [llength $loads] - $py}]
        set length [expr {max(hypot($dx, $dy), 1.0)}]
        set step [expr {min($inset, $length) / $length}]
        set base [string map {[ _ ] {}} $name]
        insert_buffer \
            -buffer_cell $::port_buffer_cell \
            -net         [$net getName] \
            -location    [list [expr {($px + $dx * $step) / $units}] [expr {($py + $dy * $step) / $units}]] \
            -buffer_name ${base}_port_buffer \
            -net_name    ${base}_buffered
        incr added
    }
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" &&
            ![sta::is_clock_src [sta::get_port_pin [get_ports [$bterm getName]]]]} {
            [$bterm getNet] setDoNotTouch 1
        }
    }
    utl::report "Input ports buffered: $added"
    return $added
}

proc check_input_port_buffers {} {
    set bare [unbuffered_input_ports]
    if {[llength $bare]} {
        utl::error FLW 83 "Input ports without exactly one buffer: [join $bare {, }]."
    }
}
