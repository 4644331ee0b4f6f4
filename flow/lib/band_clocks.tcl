# ============================================================================
# band_clocks.tcl : clock tree cells moved out of the reserved bands
# ============================================================================

# Used by cts_repair.tcl, with block, units and the bands read.
#
# Clock nets that drive no register keep to met3 and met4 in routing, and
# the bands take met4, so such a net with two or more pins inside one band
# has no vertical layer there. On run 17's tree 78 nets went over the bands'
# met4 blockage in global routing, for most of its 679 met4 overflow, and
# the router's passes and every repair on its routes then ran through that
# congestion. The tree's cells on such nets move to the nearest band edge,
# outside the band and at the same height, so that only their leaf nets,
# which route on any layer, reach into the band.

proc register_clock_pin {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::band_register_pins $key]} {
        set lib_pins [get_lib_pins -quiet */$key]
        dict set ::band_register_pins $key \
            [expr {[llength $lib_pins] && [get_property [lindex $lib_pins 0] is_register_clock]}]
    }
    return [dict get $::band_register_pins $key]
}

proc band_index {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index 0
    foreach rect $::reserved_rects {
        lassign $rect x0 y0 x1 y1
        if {$x > $x0 * $::units && $x < $x1 * $::units && $y > $y0 * $::units && $y < $y1 * $::units} {
            return $index
        }
        incr index
    }
    return -1
}

proc move_clock_cells_out_of_bands {passes clearance_um} {
    set ::band_register_pins [dict create]
    set clearance [expr {round($clearance_um * $::units)}]
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set moves [dict create]
        set trapped 0
        foreach net [$::block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set inside [dict create]
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[register_clock_pin $iterm]} {
                    set leaf 1
                    break
                }
                set index [band_index [$iterm getInst]]
                if {$index >= 0} {
                    dict lappend inside $index [$iterm getInst]
                }
            }
            if {$leaf} {
                continue
            }
            dict for {index insts} $inside {
                if {[llength $insts] < 2} {
                    continue
                }
                incr trapped
                foreach inst $insts {
                    dict set moves [$inst getName] [list $inst $index]
                }
            }
        }
        utl::report "Clock cells out of the bands, pass $pass: $trapped nets, [dict size $moves] cells"
        if {![dict size $moves]} {
            break
        }
        dict for {name entry} $moves {
            lassign $entry inst index
            lassign [lindex $::reserved_rects $index] x0 y0 x1 y1
            set box [$inst getBBox]
            lassign [$inst getLocation] x y
            set left  [expr {round($x0 * $::units) - $clearance - [$box getDX]}]
            set right [expr {round($x1 * $::units) + $clearance}]
            set target [expr {abs($x - $left) <= abs($right - $x) ? $left : $right}]
            if {$target + [$box getDX] > [[$::block getCoreArea] xMax]} {
                set target $left
            }
            $inst setLocation $target $y
        }
        incr total [dict size $moves]
        detailed_placement
    }
    utl::report "Clock cells moved out of the bands: $total"
    return $total
}
