# ============================================================================
# clone_gates.tcl : clock gates split by region ahead of the tree builder
# ============================================================================

# Flat synthesis gives one clock gate to each enable, however far apart its
# registers lie, so one sky130_fd_sc_hd__sdlclkp_1 can drive a subtree that
# spans the die. On run 12 the registers' insertion delay was about 8.5 ns
# at ss against 3.4 ns at the gates, and the tree builder balanced the other
# branches against the slowest gated subtree with 319 delay buffers.
#
# Each gate's loads are binned on a grid of clock_gate_bin_um. Every bin
# with at least clock_gate_min_sinks loads gets a gate of its own, a copy of
# the original with the same clock, enable and test-enable nets, at the
# centre of its loads; smaller bins join the nearest such group. Copies of a
# gate compute the same gated clock, so the function is unchanged. Every
# gate then takes clock_gate_cell, whose drive suits the subtree root it
# feeds.
#
# Each gate and copy then sits at the centre of all its loads, strays
# included, and a gate that is not split moves to the centre of its loads
# too. Gates inside another gate's domain are placed first, so that the
# outer gate bins them where they end up. On run 16's placement the gates
# were placed where global placement left them or at the centre of their
# first bin: 68 of 195 lay over 150 um from the centre of their loads (the
# worst 888 um), and gates that an outer gate had binned were moved after
# it. After the tree their output nets spanned up to 1.5 mm, with up to
# 1.58 ns of slew at ss, and on run 15's final one such net (274 fF)
# put 1.49 ns of skew into the worst setup path.
#
# Used by cts.tcl, with block and units set.

proc gate_loads {gate} {
    set gclk [$gate findITerm GCLK]
    set net  [$gclk getNet]
    if {$net eq "NULL"} {
        return [list NULL {}]
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [list $net $loads]
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of_loads {loads} {
    set sx 0
    set sy 0
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        incr sx $x
        incr sy $y
    }
    list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
}

proc is_clock_gate {inst} {
    regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]
}

# Gates ordered so that every gate comes after the gates that it drives
proc gates_inner_first {gates} {
    set ordered {}
    set done [dict create]
    set left $gates
    while {[llength $left]} {
        set next {}
        foreach gate $left {
            set ready 1
            foreach iterm [lindex [gate_loads $gate] 1] {
                set load [$iterm getInst]
                if {[is_clock_gate $load] && ![dict exists $done [$load getName]] && $load ne $gate} {
                    set ready 0
                    break
                }
            }
            if {$ready} {
                lappend ordered $gate
            } else {
                lappend next $gate
            }
        }
        if {[llength $next] == [llength $left]} {
            utl::error FLW 73 "Clock gates drive each other in a loop: [[lindex $next 0] getName]."
        }
        foreach gate $ordered {
            dict set done [$gate getName] 1
        }
        set left $next
    }
    return $ordered
}

proc clone_clock_gates {} {
    set block $::block
    set units $::units
    set bin   [expr {int($::clock_gate_bin_um * $units)}]
    set cell  [[ord::get_db] findMaster $::clock_gate_cell]
    if {$cell eq "NULL"} {
        utl::error FLW 72 "No clock gate master $::clock_gate_cell."
    }

    set gates {}
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst]} {
            lappend gates $inst
        }
    }
    set gates [gates_inner_first $gates]
    set moved 0

    set copies 0
    set index  0
    foreach gate $gates {
        incr index
        lassign [gate_loads $gate] net loads
        $gate swapMaster $cell
        if {$net eq "NULL" || ![llength $loads]} {
            continue
        }
        if {[llength $loads] < 2 * $::clock_gate_min_sinks} {
            $gate setLocation {*}[centre_of_loads $loads]
            $gate setPlacementStatus PLACED
            incr moved
            continue
        }

        # Loads by bin
        set bins [dict create]
        foreach iterm $loads {
            lassign [iterm_xy $iterm] x y
            dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $iterm
        }
        set groups {}
        set strays {}
        dict for {key members} $bins {
            if {[llength $members] >= $::clock_gate_min_sinks} {
                lappend groups $members
            } else {
                lappend strays {*}$members
            }
        }
        if {[llength $groups] < 2} {
            $gate setLocation {*}[centre_of_loads $loads]
            $gate setPlacementStatus PLACED
            incr moved
            continue
        }

        # Centres, then each stray load joins the nearest group
        set centres {}
        foreach members $groups {
            set sx 0
            set sy 0
            foreach iterm $members {
                lassign [iterm_xy $iterm] x y
                incr sx $x
                incr sy $y
            }
            lappend centres [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        }
        foreach iterm $strays {
            lassign [iterm_xy $iterm] x y
            set best -1
            set nearest 0
            for {set g 0} {$g < [llength $groups]} {incr g} {
                lassign [lindex $centres $g] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set nearest $g
                }
            }
            lset groups $nearest [concat [lindex $groups $nearest] [list $iterm]]
        }

        # The first group stays on the original gate, which moves to the
        # centre of the group, strays included; each other group gets a copy
        set clk  [[$gate findITerm CLK] getNet]
        set en   [[$gate findITerm GATE] getNet]
        set sce  [[$gate findITerm SCE] getNet]
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [centre_of_loads [lindex $groups $g]] cx cy
            if {$g == 0} {
                $gate setLocation $cx $cy
                $gate setPlacementStatus PLACED
                incr moved
                continue
            }
            set copy [odb::dbInst_create $block $cell clkgate_copy_${index}_$g]
            set out  [odb::dbNet_create $block clknet_gate_copy_${index}_$g]
            $out setSigType CLOCK
            [$copy findITerm CLK]  connect $clk
            [$copy findITerm GATE] connect $en
            [$copy findITerm SCE]  connect $sce
            [$copy findITerm GCLK] connect $out
            foreach iterm [lindex $groups $g] {
                $iterm disconnect
                $iterm connect $out
            }
            $copy setLocation $cx $cy
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    utl::report "Clock gates: [llength $gates] sized to $::clock_gate_cell, $copies copies added, $moved gates moved to their loads."
}
