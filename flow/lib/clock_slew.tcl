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

# A net whose driver is already the strongest buffer and still too slow is
# split: its loads are halved across their wider spread, and the second half
# gets a copy of the driver on the same input net. Each driver then sits at
# the centre of its half.
proc centre_of {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

set ::clock_split_count 0

proc split_slow_clock_nets {} {
    set strongest [lindex $::clock_buffers end]
    set split 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            lappend loads $iterm
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$driver eq "NULL" || $worst <= $::clock_slew_target_ns || [llength $loads] < 4 ||
            [[$driver getMaster] getName] ne $strongest} {
            continue
        }

        # Halves across the wider spread
        set xs [lmap iterm $loads {lindex [centre_of [list $iterm]] 0}]
        set ys [lmap iterm $loads {lindex [centre_of [list $iterm]] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set order [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [centre_of [list $iterm]] $axis]}]]
        set half [expr {[llength $order] / 2}]
        set first  [lmap entry [lrange $order 0 [expr {$half - 1}]] {lindex $entry 0}]
        set second [lmap entry [lrange $order $half end] {lindex $entry 0}]

        incr split
        incr ::clock_split_count
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set copy [odb::dbInst_create $::block [$driver getMaster] clkbuf_split_$::clock_split_count]
        set out  [odb::dbNet_create $::block clknet_split_$::clock_split_count]
        $out setSigType CLOCK
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $out
            }
        }
        foreach iterm $second {
            $iterm disconnect
            $iterm connect $out
        }
        $driver setLocation {*}[centre_of $first]
        $copy setLocation {*}[centre_of $second]
        $copy setPlacementStatus PLACED
    }
    utl::report "Clock nets split for slew: $split"
    return $split
}

# A clock gate whose loads see more than the slew target gets the strongest
# clock buffer beside it, which drives the gate's loads. The steps above
# treat only buffers: on run 19's global routes clkgate_copy_32_1
# (sdlclkp_4) drove 0.29 pF with 1.30 ns of slew and 1.36 ns of delay at
# ss, on the launch side of the worst setup path.
set ::clock_gate_buffer_count 0

proc buffer_slow_gate_outputs {} {
    set master [[ord::get_db] findMaster [lindex $::clock_buffers end]]
    set buffered 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set gate NULL
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate $iterm
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$gate eq "NULL" || $worst <= $::clock_slew_target_ns ||
            ![regexp {__s?dlclkp_[0-9]+$} [[[$gate getInst] getMaster] getName]]} {
            continue
        }
        incr ::clock_gate_buffer_count
        set name $::clock_gate_buffer_count
        set buffer [odb::dbInst_create $::block $master clkbuf_gate_$name]
        set inner  [odb::dbNet_create $::block clknet_gate_out_$name]
        $inner setSigType CLOCK
        $gate disconnect
        $gate connect $inner
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $inner
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $buffer setLocation {*}[[$gate getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr buffered
    }
    utl::report "Clock gates buffered for slew: $buffered"
    return $buffered
}
