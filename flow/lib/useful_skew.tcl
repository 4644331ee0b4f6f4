# ============================================================================
# useful_skew.tcl : later clocks for registers that end failing setup paths
# ============================================================================

# Used by eco.tcl, with ports.tcl sourced, the block's parasitics read and
# the flow's constraints set. Settings are in layout.tcl under Useful skew.
#
# On run 14's final the worst setup path at ss (u_lane[2].llr_store to
# best_value) lost 0.98 ns to its clocks alone: the capturing register's
# clock arrived at 5.47 ns and the launching one's at 6.45 ns, since the
# tree balances gated and free branches only coarsely. The tree builder
# ignores set_clock_latency on pins, so a register whose data pins miss
# setup gets a delay cell on its own clock pin, as long as every path that
# it launches keeps the margin after the shift. Registers on port paths are
# left alone, since sign-off holds them to the mean arrival (port skew).
# Hold at the shifted registers' data pins shrinks by the same amount and
# is repaired afterwards by repair_timing -hold at every corner.

proc register_pins_by_direction {inst} {
    set inputs {}
    set outputs {}
    set clock NULL
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$mterm getSigType] eq "CLOCK" || [is_register_clock_pin $iterm]} {
            set clock $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return [list $clock $inputs $outputs]
}

proc is_register_clock_pin {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::useful_skew_clock_pins $key]} {
        set lib_pins [get_lib_pins -quiet */$key]
        dict set ::useful_skew_clock_pins $key \
            [expr {[llength $lib_pins] && [get_property [lindex $lib_pins 0] is_register_clock]}]
    }
    return [dict get $::useful_skew_clock_pins $key]
}

# Worst setup slack over a list of instance pins, in ns, the unit in which
# OpenSTA's pin properties are given. Run 14's first ECO compared these with
# times in seconds, so that every register under 0 ns took the longest
# delay cell whatever its room.
proc worst_pin_slack {iterms} {
    set worst 1.0e3
    foreach iterm $iterms {
        set slack [get_property [timing_pin $iterm] slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The longest delay cell no longer than the room given in ns, or none
proc skew_cell_for {room} {
    set chosen {}
    set best 0.0
    foreach {cell delay} $::useful_skew_cells {
        if {$delay <= $room && $delay > $best} {
            set chosen $cell
            set best $delay
        }
    }
    return [list $chosen $best]
}

proc apply_useful_skew {} {
    set ::useful_skew_clock_pins [dict create]
    set target $::useful_skew_target_ns
    set margin $::useful_skew_launch_margin_ns
    set port_pins [port_register_pins]
    set total 0
    for {set pass 1} {$pass <= $::useful_skew_passes} {incr pass} {
        # Candidates are found on one timing of the block, then changed
        set changes {}
        set failing 0
        set no_room 0
        foreach inst [$::block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match $::useful_skew_register_masters $master]} {
                continue
            }
            lassign [register_pins_by_direction $inst] clock inputs outputs
            if {$clock eq "NULL" || ![llength $inputs] || ![llength $outputs]} {
                continue
            }
            set capture [worst_pin_slack $inputs]
            if {$capture >= $target} {
                continue
            }
            incr failing
            if {[dict exists $port_pins [get_full_name [timing_pin $clock]]]} {
                incr no_room
                continue
            }
            set launch [worst_pin_slack $outputs]
            set room [expr {min($target - $capture, $launch - $margin)}]
            lassign [skew_cell_for $room] cell delay
            if {$cell eq ""} {
                incr no_room
                continue
            }
            lappend changes [list $clock $cell]
        }
        foreach change $changes {
            add_clock_delay {*}$change useful_skew_delay
        }
        set shifted [llength $changes]
        incr total $shifted
        utl::report "Useful skew pass $pass: $failing registers under [format %.3f $::useful_skew_target_ns] ns, $shifted given a later clock, $no_room without room."
        if {$shifted == 0} {
            break
        }
    }
    utl::report "Useful skew: $total delay cells in all."
    return $total
}
