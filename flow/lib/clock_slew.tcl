# ============================================================================
# clock_slew.tcl : clock-tree buffers upsized where their loads' slew is high
# ============================================================================

# Used by cts.tcl and eco.tcl, with block set and parasitics estimated or
# read. Sign-off holds clock pins to 150 ps at tt; clock_slew_target_ns is
# that limit carried to ss, the first corner.

proc upsize_slow_clock_drivers {} {
    set strongest [[ord::get_db] findMaster [lindex $::clock_buffers end]]
    set resized 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$driver ne "NULL" && $worst > $::clock_slew_target_ns &&
            [[$driver getMaster] getName] in [lrange $::clock_buffers 0 end-1]} {
            $driver swapMaster $strongest
            incr resized
        }
    }
    utl::report "Clock buffers upsized for slew: $resized"
    return $resized
}
