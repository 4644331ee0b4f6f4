# ============================================================================
# ring_joins.tcl : SRAM supply rings joined to the block's grid
# ============================================================================

# Used by pdn.tcl, and by eco.tcl, which lays the straps that a database
# built before a change of these rules lacks.
#
# Each SRAM's supply ring has its vertical sides on met4. A strap is laid
# over every side and carried out across the macro's edges into the rows,
# where via stacks join it to the followpin rails of its own net, so each
# supply is one piece inside the block. The macros' abstracts close the
# sides in with thin obstructions at the edges; the macros' layouts hold no
# met4 there.
#
# Needs supply_vias.tcl, and block, tech, units and the settings of
# setup.tcl as globals.

# Via stacks from met1 to the strap layer, taken from a crossing of a
# strap and a rail that pdngen made
proc rail_via_stack {net} {
    set stacks [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
                dict lappend stacks [$box getViaXY] [$box getBlockVia]
            }
        }
    }
    dict for {xy vias} $stacks {
        set layers [lsort [lmap via $vias {[$via getBottomLayer] getName}]]
        if {$layers eq {met1 met2 met3}} {
            return $vias
        }
    }
    utl::error FLW 22 "No met1 to met4 via stack on [$net getName]."
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Shapes that a strap must keep clear of: other macros with their halos,
# and met4 of the other supply or of the reserved bands
proc strap_is_clear {rect net inst} {
    foreach other $::macros {
        if {$other eq $inst} {
            continue
        }
        set box [$other getBBox]
        if {[overlaps $rect [list [expr {[$box xMin] - $::halo}] [expr {[$box yMin] - $::halo}]                 [expr {[$box xMax] + $::halo}] [expr {[$box yMax] + $::halo}]]]} {
            return 0
        }
    }
    lassign $rect x0 y0 x1 y1
    set grown [list [expr {$x0 - $::clearance}] $y0 [expr {$x1 + $::clearance}] $y1]
    foreach other [list $::power_net $::ground_net] {
        if {$other eq [$net getName]} {
            continue
        }
        foreach swire [[$::block findNet $other] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $::strap_layer
                    && [overlaps $grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                    return 0
                }
            }
        }
    }
    foreach obstruction [$::block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $::strap_layer
            && [overlaps $grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            return 0
        }
    }
    return 1
}

# Followpin rails of a net that cross a vertical strap
proc rails_across {net x0 y0 x1 y1} {
    set crossings {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met1"
                && [$box xMin] <= $x0 && [$box xMax] >= $x1
                && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                lappend crossings [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $crossings]
}

# Whether a net already has met4 over a ring side, inside the macro
proc side_has_strap {net rect} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $::strap_layer
                && [overlaps $rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                return 1
            }
        }
    }
    return 0
}

# Lays a strap over every vertical ring side of every macro, or with
# missing_only over each side that has none yet, and returns how many
proc join_macro_rings {missing_only} {
    global block tech units power_net ground_net strap_layer
    global ring_strap_reach ring_strap_clearance macro_halo
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    set core      [$block getCoreArea]
    set reach     [expr {int($ring_strap_reach * $units)}]
    set halo      [expr {int($macro_halo * $units)}]
    set clearance [expr {int($ring_strap_clearance * $units)}]
    set ::macros    $macros
    set ::halo      $halo
    set ::clearance $clearance
    set strap_layer_object [$tech findLayer $strap_layer]
    set joins [dict create]
    set crowded_stacks 0
    set added_straps 0
    foreach inst $macros {
        set master [$inst getMaster]
        set box    [$inst getBBox]
        set width  [$master getWidth]
        set height [$master getHeight]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                utl::error FLW 21 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected."
            }
            set stack [rail_via_stack $net]
            set swire ""
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne $strap_layer_object} {
                        continue
                    }
                    # Macro shape to die coordinates, never turned
                    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                    switch [$inst getOrient] {
                        R0   { set rect [list $x0 $y0 $x1 $y1] }
                        R180 { set rect [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
                        MX   { set rect [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
                        MY   { set rect [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
                        default { utl::error FLW 20 "Macro [$inst getName] is turned ([$inst getOrient])." }
                    }
                    lassign $rect x0 y0 x1 y1
                    set x0 [expr {[$box xMin] + $x0}]
                    set x1 [expr {[$box xMin] + $x1}]
                    set y0 [expr {[$box yMin] + $y0}]
                    set y1 [expr {[$box yMin] + $y1}]
                    if {$y1 - $y0 < $x1 - $x0} {
                        continue
                    }
                    if {$missing_only && [side_has_strap $net [list $x0 $y0 $x1 $y1]]} {
                        dict incr joins "[$inst getName] [$net getName]" 0
                        continue
                    }

                    # Out across the bottom and the top edge, where rows lie
                    set rails {}
                    foreach {from to} [list [expr {[$box yMin] - $reach}] [$box yMin] [$box yMax] [expr {[$box yMax] + $reach}]] {
                        if {$from < [$core yMin] || $to > [$core yMax]} {
                            continue
                        }
                        set end [list $x0 $from $x1 $to]
                        set found [rails_across $net $x0 $from $x1 $to]
                        if {![llength $found] || ![strap_is_clear $end $net $inst]} {
                            continue
                        }
                        set y0 [expr {min($y0, $from)}]
                        set y1 [expr {max($y1, $to)}]
                        lappend rails {*}$found
                    }
                    if {![llength $rails]} {
                        continue
                    }
                    if {$swire eq ""} {
                        set swire [odb::dbSWire_create $net ROUTED]
                    }
                    odb::dbSBox_create $swire $strap_layer_object $x0 $y0 $x1 $y1 STRIPE
                    incr added_straps
                    set xc [expr {($x0 + $x1) / 2}]
                    set laid 0
                    foreach y $rails {
                        if {[via_stack_crowded $net $xc $y]} {
                            incr crowded_stacks
                            continue
                        }
                        foreach via $stack {
                            odb::dbSBox_create $swire $via $xc $y STRIPE
                        }
                        note_via_stack $net $xc $y
                        incr laid
                    }
                    dict incr joins "[$inst getName] [$net getName]" $laid
                }
            }
        }
    }

    utl::report "Ring straps laid: $added_straps; via stacks left out beside the grid's own: $crowded_stacks"

    # Every ring of every macro must reach the rows
    foreach inst $macros {
        foreach net [list $power_net $ground_net] {
            set key "[$inst getName] $net"
            if {![dict exists $joins $key]} {
                utl::error FLW 23 "The $net ring of [$inst getName] reaches no rail."
            }
            utl::report "Ring join [$inst getName] $net: [dict get $joins $key] via stacks[expr {$missing_only ? { added} : {}}]"
        }
    }
    return $added_straps
}
