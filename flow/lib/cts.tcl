# ============================================================================
# cts.tcl : clock trees, long-wire repeaters and slew repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage 3_place
read_flow_constraints
source $rules_dir/padding.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins leave the net here and join the
# register tree after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
utl::report "[llength $sram_clock_pins] SRAM clock pins taken off the tree builder."

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clone_gates.tcl]
clone_clock_gates

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

repair_design_all_nets

# The tree builder sizes its wire segments to the buffers' Liberty slew
# limit (1.5 ns) unless told otherwise, and sign-off holds clock pins to
# 150 ps at tt; clock_slew_char_s is that limit carried to ss.
configure_cts_characterization -max_slew $clock_slew_char_s

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_um \
    -distance_between_buffers $clock_buffer_um \
    {*}$clock_tree_options

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# Buffers of the ungated tree below a root net
proc ungated_tree {root_name} {
    set nets [list [$::block findNet $root_name]]
    set buffers {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $::clock_buffers} {
                continue
            }
            lappend buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $buffers
}

# Buffers that drive register clock pins
proc leaf_buffers {buffers} {
    set leaves {}
    foreach buffer $buffers {
        foreach output [$buffer getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                set master [[$load getInst] getMaster]
                if {[[$load getMTerm] getSigType] eq "CLOCK" && [regexp {__s?e?df} [$master getName]]} {
                    lappend leaves $buffer
                    break
                }
            }
        }
    }
    return $leaves
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Each pin gets a buffer beside the macro, driven by the net that drives the
# nearest leaf buffer, so the macro sits one level down like a register.
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
set offset [expr {int($sram_clock_offset * $units)}]
foreach entry $sram_clock_pins {
    lassign $entry iterm root_name
    set leaves [leaf_buffers [ungated_tree $root_name]]
    if {![llength $leaves]} {
        utl::error FLW 70 "No leaf buffer on the ungated tree of $root_name."
    }

    # Just outside the macro edge nearest the pin
    set pin   [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edges [list \
        [list [expr {$px - [$macro xMin]}] [expr {[$macro xMin] - $offset}] $py] \
        [list [expr {[$macro xMax] - $px}] [expr {[$macro xMax] + $offset}] $py] \
        [list [expr {$py - [$macro yMin]}] $px [expr {[$macro yMin] - $offset}]] \
        [list [expr {[$macro yMax] - $py}] $px [expr {[$macro yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] - bx by

    set nearest {}
    set best -1
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $bx) + abs($ly - $by)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }

    set name [string map {. _ / _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_$name]
    set net    [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    $buffer setLocation [expr {max($bx, 0)}] [expr {max($by, 0)}]
    $buffer setPlacementStatus PLACED
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect [input_net $nearest]
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $net
        }
    }
    $iterm connect $net
    utl::report [format "%s fed from %s, leaf %s at %.0f um" \
        [$iterm getName] [[input_net $nearest] getName] [$nearest getName] [expr {double($best) / $units}]]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets count from the registers' mean clock arrival, which the SDC
# reads from the built tree.
set ::clock_tree_built 1
read_flow_constraints

global_connect
detailed_placement
estimate_parasitics -placement
# The clock port sits on the left edge and the tree's root near the middle
repair_clock_nets -max_wire_length $clock_root_wire_um
detailed_placement
estimate_parasitics -placement

# Tree buffers whose loads see more than the ss slew target
source [file join [file dirname [info script]] clock_slew.tcl]
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
    if {[upsize_slow_clock_drivers] + [split_slow_clock_nets] == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# The tree as built, from which cts_repair.tcl balances and repairs
global_connect
write_stage 4_1_tree
