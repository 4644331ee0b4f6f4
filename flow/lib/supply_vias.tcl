# ============================================================================
# supply_vias.tcl : ring strap via stacks that crowd the grid's own
# ============================================================================

# Used by pdn.tcl, and by eco.tcl on databases whose grid was built before
# pdn.tcl checked for it.
#
# Where a macro ring side lies within a via stack's width of a block strap
# of the same net, pdn.tcl's strap over the ring side overlapped the block
# strap, and its via stacks to the rails stood 0.91 um beside the grid's
# own. The kit's rules read the two stacks' overlapping cuts as one cut
# that is too long (via.1a_b, via2.1a_b, via3.1_b) or too close (via.2,
# via2.2, via3.2): sign-off's drc found 119 such shapes on run 14's final,
# all on VDD at x 1495 um, beside u_llr1. The ring strap needs no vias of
# its own there, since its met4 overlaps the block strap's.

# Distance between via stack centres, in database units, under which two
# stacks on one rail crowd each other: the stack's width plus the cut
# spacing of the widest via layer.
proc via_stack_pitch {} {
    return [expr {int((1.60 + 0.40) * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Centres of a net's via boxes, by special wire
proc via_centres {net} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend centres [list $swire {*}[$box getViaXY]]
            }
        }
    }
    return $centres
}

# Via stack centres of each net by row, gathered once from the grid and
# kept up to date by note_via_stack, since a scan of every via of a net for
# each of the ring straps' stacks is slow
set ::via_rows [dict create]

proc via_rows_of {net} {
    set name [$net getName]
    if {![dict exists $::via_rows $name]} {
        set rows [dict create]
        foreach entry [via_centres $net] {
            lassign $entry swire x y
            dict lappend rows $y $x
        }
        dict set ::via_rows $name $rows
    }
    return [dict get $::via_rows $name]
}

proc note_via_stack {net x y} {
    via_rows_of $net
    set rows [dict get $::via_rows [$net getName]]
    dict lappend rows $y $x
    dict set ::via_rows [$net getName] $rows
}

# Whether a stack at x y would crowd a stack already laid on the net
proc via_stack_crowded {net x y} {
    set pitch [via_stack_pitch]
    set rows [via_rows_of $net]
    if {![dict exists $rows $y]} {
        return 0
    }
    foreach vx [dict get $rows $y] {
        if {$vx != $x && abs($vx - $x) < $pitch} {
            return 1
        }
    }
    return 0
}

# The special wires that pdn.tcl laid over macro ring sides: those with
# met4 over a macro
proc ring_strap_swires {net layer} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            foreach macro $macros {
                if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] &&
                    [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
                    lappend found $swire
                    break
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Removes the ring straps' via stacks that crowd another stack of the same
# net, and returns how many stacks went
proc remove_crowded_ring_vias {net layer} {
    set pitch [via_stack_pitch]
    set rings [ring_strap_swires $net $layer]
    set centres [via_centres $net]
    set removed 0
    foreach ring $rings {
        set doomed [dict create]
        foreach entry $centres {
            lassign $entry swire x y
            if {$swire ne $ring} {
                continue
            }
            foreach other $centres {
                lassign $other oswire ox oy
                if {$oswire ne $ring && $oy == $y && $ox != $x && abs($ox - $x) < $pitch} {
                    dict set doomed "$x $y" 1
                    break
                }
            }
        }
        if {![dict size $doomed]} {
            continue
        }
        foreach box [$ring getWires] {
            if {[$box isVia] && [dict exists $doomed [join [$box getViaXY]]]} {
                odb::dbSBox_destroy $box
            }
        }
        incr removed [dict size $doomed]
    }
    return $removed
}
