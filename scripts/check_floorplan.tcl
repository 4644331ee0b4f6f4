# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

# Run by make check-floorplan. CHECK_DB names another database to check.

source flow/lib/load.tcl
source $build_dir/outline.tcl
source $rules_dir/bands.tcl
source $rules_dir/clock.tcl

set database $build_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set grid  [$tech getManufacturingGrid]
set width       [expr {round($outline_width * $units)}]
set height      [expr {round($outline_height * $units)}]
set half_width  [expr {$width / 2}]
set half_height [expr {$height / 2}]

set failures 0
set report [open $report_dir/check_floorplan.rpt w]
proc verdict {name ok detail} {
    set line [format "%-4s  %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    puts $::report $line
    puts $line
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    format %.3f [expr {double($value) / $::units}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

set band_boxes {}
foreach rect $reserved_rects {
    lassign $rect x0 y0 x1 y1
    lappend band_boxes [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
}

proc in_band {box} {
    foreach band $::band_boxes {
        if {[overlaps $box $band]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# Die, the rectangle with its top-right quarter removed
set expected [lsort [list \
    [list 0 0] [list $width 0] [list $width $half_height] \
    [list $half_width $half_height] [list $half_width $height] [list 0 $height]]]
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
}
verdict outline [expr {[lsort -unique $corners] eq $expected}] \
    "die [um $width] x [um $height] um, notch above [um $half_height] right of [um $half_width]"
verdict aspect [expr {abs(double($width) / $height - $aspect_ratio) < 0.01}] \
    [format "%.3f for %.2f" [expr {double($width) / $height}] $aspect_ratio]

# The core polygon is the L that the outline gives
set points [[$block getCoreAreaPolygon] getPoints]
set count [$points size]
set twice 0.0
for {set index 0} {$index < $count} {incr index} {
    set this [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice [expr {$twice + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
}
set core_area [expr {abs($twice) / 2.0 / $units / $units}]
verdict core_area [expr {abs($core_area - $core_l_area) < 1.0}] \
    [format "core polygon %.0f um2, L core %.0f um2" $core_area $core_l_area]

# At the floorplan the synthesized cells and macros fill the L to the target.
# The outline is frozen, so an RTL change after freeze moves this figure
# instead of the outline; up to 2 points above the target are allowed for
# it (the lane path change of commit faa6afa gave 47.03%).
set floorplan_pct [expr {100.0 * ($synth_cell_area + $synth_macro_area) / $core_l_area}]
set target_pct [expr {100.0 * $utilization}]
verdict utilization [expr {$floorplan_pct >= $target_pct - 1.0 && $floorplan_pct <= $target_pct + 2.0}] \
    [format "%.2f%% at the floorplan for %.0f%% -1 +2" $floorplan_pct $target_pct]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}
puts $report [format "note  %-22s %.2f%% after placement, taps aside" utilization_placed [expr {100.0 * $placed_area / $core_area}]]

# ----------------------------------------------------------------------------
# Reserved bands
# ----------------------------------------------------------------------------

# Band edges within one track of the settings, and their share of tracks
set layer_pitch [[$tech findLayer $reserved_layer] getPitch]
set placed_ok 1
foreach band $reserved_bands box $band_boxes {
    lassign $band low high
    lassign $box x0 y0 x1 y1
    if {abs($x0 - $low * $width) > $layer_pitch || abs($x1 - $high * $width) > $layer_pitch
        || $y0 != 0 || $y1 != $half_height} {
        set placed_ok 0
    }
}
verdict band_position $placed_ok "[llength $band_boxes] bands over the long leg at $reserved_bands of the width"
verdict band_share [expr {abs($reserved_share - 20.0) <= 0.5}] "$reserved_share% of the $reserved_layer tracks"

# Each band is a routing blockage on the reserved layer
set blocked 0
foreach band $band_boxes {
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[[$shape getTechLayer] getName] eq $reserved_layer && [box_of $shape] eq $band} {
            incr blocked
            break
        }
    }
}
verdict band_blockage [expr {$blocked == [llength $band_boxes]}] "$blocked of [llength $band_boxes] bands blocked on $reserved_layer"

# Macros, cells with shapes on the layer, pins, straps and vias
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set shapes_on_layer [$master isBlock]
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq $reserved_layer} {
            set shapes_on_layer 1
        }
    }
    if {$shapes_on_layer && [in_band [box_of [$inst getBBox]]]} {
        lappend intruders [$inst getName]
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[in_band [box_of $shape]]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {$reserved_layer in $layers && [in_band [box_of $shape]]} {
                lappend intruders "[$net getName] $layers at [um [$shape xMin]]"
            }
        }
    }
}
set routed 0
foreach net [$block getNets] {
    incr routed [expr {[$net getWire] ne "NULL"}]
}
verdict band_clear [expr {![llength $intruders]}] \
    "[llength $intruders] shapes in the bands[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"
verdict band_wires [expr {$routed == 0}] \
    [expr {$routed ? "$routed routed nets: the routed check judges their wires" : "no signal wire yet"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc side_of {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 == 0} {
        return left
    }
    if {$y0 == 0} {
        return bottom
    }
    if {$y1 == $::half_height && $x0 >= $::half_width} {
        return notch
    }
    return other
}

set wrong {}
set unplaced {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want left
    foreach pattern $channel_pins {
        if {[string match $pattern $name]} {
            set want notch
        }
    }
    foreach pattern $stream_pins {
        if {[string match $pattern $name]} {
            set want bottom
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend unplaced $name
        continue
    }
    incr count
    set box [box_of [lindex $boxes 0]]
    set layer [[[lindex $boxes 0] getTechLayer] getName]
    if {[side_of $box] ne $want || [in_band $box] || $layer ni [dict values $pin_layer_edge]} {
        lappend wrong "$name on [side_of $box] $layer"
    }
    if {$name eq [lindex $clock_pin 0]} {
        set clock_y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    }
}
verdict pins_placed [expr {![llength $unplaced]}] "$count placed, [llength $unplaced] unplaced"
verdict pin_sides [expr {![llength $wrong]}] \
    "[llength $wrong] off their edge[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]"
set clock_ok [expr {[info exists clock_y] && abs($clock_y - $height / 4.0) <= 0.05 * $height}]
verdict clock_pin $clock_ok [expr {[info exists clock_y] ? "at [um $clock_y] um, leg middle [um [expr {$height / 4}]] um" : "missing"}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Planned orientations, with the LLR and spectrum pairs facing each other
# and the decision pair facing its channel
set orientations [dict create]
foreach name $llr_macros orient {R180 MX} {
    dict set orientations $name $orient
}
foreach name $spectrum_macros orient {R180 MX} {
    dict set orientations $name $orient
}
foreach name $decision_macros orient {MX R0} {
    dict set orientations $name $orient
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_orient {}
set off_grid {}
set outside {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set planned {}
    dict for {prefix value} $orientations {
        if {[string match "$prefix.*" $name]} {
            set planned $value
        }
    }
    if {$orient ne $planned} {
        lappend bad_orient "$name $orient (planned [expr {$planned eq {} ? "none" : $planned}])"
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$x0 % $grid || $y0 % $grid} {
        lappend off_grid $name
    }
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || ($x1 > $half_width && $y1 > $half_height)} {
        lappend outside $name
    }
}
verdict macro_orient [expr {![llength $bad_orient]}] \
    "[llength $macros] macros[expr {[llength $bad_orient] ? ", [join $bad_orient {, }]" : ", none turned"}]"
set overlapping {}
foreach a $macros {
    foreach b $macros {
        if {[$a getId] < [$b getId] && [overlaps [box_of [$a getBBox]] [box_of [$b getBBox]]]} {
            lappend overlapping "[$a getName] [$b getName]"
        }
    }
}
verdict macro_overlap [expr {![llength $overlapping]}] "[llength $overlapping] overlapping pairs"
verdict macro_grid [expr {![llength $off_grid]}] "[llength $off_grid] off the [um $grid] um grid"
verdict macro_inside [expr {![llength $outside]}] "[llength $outside] outside the L"

# A side is active when a pin on it has a driver other than a tie cell, or
# drives loads
proc pin_side {inst mterm} {
    set master [$inst getMaster]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
    set w [$master getWidth]
    set h [$master getHeight]
    set distance [dict create left $x right [expr {$w - $x}] bottom $y top [expr {$h - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    set flip_x [dict create left right right left top top bottom bottom]
    set flip_y [dict create left left right right top bottom bottom top]
    switch [$inst getOrient] {
        R180 { set side [dict get $flip_y [dict get $flip_x $side]] }
        MX   { set side [dict get $flip_y $side] }
        MY   { set side [dict get $flip_x $side] }
    }
    return $side
}

proc active_sides {inst} {
    set sides {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set active 0
        foreach other [$net getITerms] {
            if {$other eq $iterm} {
                continue
            }
            if {[$other isOutputSignal] && ![string match $::tie_cell [[[$other getInst] getMaster] getName]]} {
                set active 1
            }
            if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                set active 1
            }
        }
        foreach bterm [$net getBTerms] {
            set active 1
        }
        if {$active} {
            lappend sides [pin_side $inst [$iterm getMTerm]]
        }
    }
    lsort -unique $sides
}

set core_box [$block getCoreArea]
set core_left   [$core_box xMin]
set core_bottom [$core_box yMin]
set core_right  [$core_box xMax]
set core_top    [$core_box yMax]
set leg_right   [expr {$half_width - ($width - $core_right)}]
set leg_top     [expr {$half_height - ($height - $core_top)}]
set active_gap  [expr {round($channel_active * $units)}]
set tied_gap    [expr {round($channel_tied * $units)}]

foreach inst $macros {
    set sides([$inst getName]) [active_sides $inst]
}

# Macros that face each other keep the active width if either side is
# active, else the tied width
set narrow {}
set gaps {}
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} {
            continue
        }
        lassign [box_of [$a getBBox]] ax0 ay0 ax1 ay1
        lassign [box_of [$b getBBox]] bx0 by0 bx1 by1
        if {$ay0 < $by1 && $by0 < $ay1 && $bx0 >= $ax1} {
            set gap [expr {$bx0 - $ax1}]
            set facing [list right left]
        } elseif {$ax0 < $bx1 && $bx0 < $ax1 && $by0 >= $ay1} {
            set gap [expr {$by0 - $ay1}]
            set facing [list top bottom]
        } else {
            continue
        }
        set active [expr {[lindex $facing 0] in $sides([$a getName]) || [lindex $facing 1] in $sides([$b getName])}]
        set need [expr {$active ? $active_gap : $tied_gap}]
        lappend gaps "[$a getName]|[$b getName] [um $gap]"
        if {$gap < $need} {
            lappend narrow "[$a getName] to [$b getName] [um $gap] < [um $need]"
        }
    }
}

# To a core edge flush, or at least the tied width
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set right_edge [expr {$y1 > $leg_top ? $leg_right : $core_right}]
    set top_edge   [expr {$x1 > $leg_right ? $leg_top : $core_top}]
    foreach {side gap} [list left [expr {$x0 - $core_left}] bottom [expr {$y0 - $core_bottom}] \
                             right [expr {$right_edge - $x1}] top [expr {$top_edge - $y1}]] {
        if {$gap < 0 || ($gap > 0 && $gap < $tied_gap)} {
            lappend narrow "[$inst getName] $side edge [um $gap]"
        }
    }
}
verdict macro_channels [expr {![llength $narrow]}] \
    "[llength $gaps] facing gaps[expr {[llength $narrow] ? ", [join $narrow {, }]" : ""}]"

# The decision channel, named for the record
lassign $decision_macros lower upper
foreach entry $gaps {
    if {[string match "$lower.*|$upper.*" [lindex $entry 0]]} {
        verdict decision_channel [expr {[lindex $entry 1] >= $channel_active}] "[lindex $entry 1] um"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock nets are shared by hundreds of flops, so each net's answer is kept
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set key [$net getName]
    if {![info exists ::clock_port_of($key)]} {
        set ::clock_port_of($key) [clock_port_of_net $net]
    }
    return $::clock_port_of($key)
}

proc clock_port_of_net {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set source [$driver findITerm CLK]
        if {$source eq "NULL"} {
            set inputs {}
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] != 1} {
                return {}
            }
            set source [lindex $inputs 0]
        }
        set net [$source getNet]
    }
    return {}
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters, past functional loads and ports
proc reached {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_output\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
                continue
            }
            set inputs 0
            set outputs {}
            foreach pin [$inst getITerms] {
                incr inputs [$pin isInputSignal]
                if {[$pin isOutputSignal]} {
                    lappend outputs $pin
                }
            }
            if {$inputs == 1 && [llength $outputs] == 1} {
                lappend queue [[lindex $outputs 0] getNet]
            }
        }
    }
    return $found
}

array set chained {}
set lengths {}
set instance_count [llength [$block getInsts]]
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set want [expr {$chain < $core_chains ? $core_clock_port : $channel_clock_port}]
    set start [$block findBTerm "$scan_input\[$chain\]"]
    set net [expr {$start eq "NULL" ? "NULL" : [$start getNet]}]
    set length 0
    set ended 0
    set last {}
    while {$net ne "NULL" && $length <= $instance_count} {
        set next [reached $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] > 1 || ([llength $flops] && [llength $ports])} {
            lappend chain_faults "chain $chain forks after [expr {$last eq {} ? "its input" : [$last getName]}]"
            break
        }
        if {[llength $ports]} {
            if {[lindex $ports 0 1] ne "$scan_output\[$chain\]"} {
                lappend chain_faults "chain $chain ends at [lindex $ports 0 1]"
            }
            set ended 1
            break
        }
        if {![llength $flops]} {
            break
        }
        set last [lindex $flops 0 1]
        if {[info exists chained($last)]} {
            lappend chain_faults "chain $chain loops at [$last getName]"
            break
        }
        set chained($last) $chain
        incr length
        if {[clock_port [$last findITerm CLK]] ne $want} {
            lappend chain_faults "chain $chain holds [$last getName] off $want"
        }
        set net [[$last findITerm Q] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach $scan_output\[$chain\]"
    }
    if {$last ne {}} {
        foreach pattern $scan_exclude {
            if {[string match $pattern [$last getName]]} {
                lappend chain_faults "chain $chain ends on synchronizer [$last getName]"
            }
        }
    }
    lappend lengths $length
}
verdict scan_chains [expr {![llength $chain_faults]}] \
    "lengths $lengths[expr {[llength $chain_faults] ? ", [join [lrange $chain_faults 0 2] {, }]" : ""}]"

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest  [tcl::mathfunc::max {*}$core_lengths]
verdict scan_balance [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "core chains $shortest to $longest flops"

# Every flop is chained, except the synchronizers, which stay plain
set loose {}
set scan_total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__s?e?df} $master]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {$excluded} {
        continue
    }
    incr scan_total
    if {![info exists chained($inst)]} {
        lappend loose [$inst getName]
    }
}
verdict scan_coverage [expr {![llength $loose]}] \
    "[array size chained] of $scan_total flops chained[expr {[llength $loose] ? ", first loose [lindex $loose 0]" : ""}]"

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

# Every flagged cell has a free site on each side in its row
source $rules_dir/padding.tcl
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
foreach master [concat $padded_masters $spacing_masters] {
    set flagged($master) 1
}
array set row_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend row_cells($y0) [list $x0 $x1 [info exists flagged([$master getName])] [$inst getName]]
}
set crowded {}
set padded_count 0
foreach row [array names row_cells] {
    set cells [lsort -integer -index 0 $row_cells($row)]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 padded name
        if {!$padded} {
            continue
        }
        incr padded_count
        if {$index > 0 && $x0 - [lindex $cells [expr {$index - 1}] 1] < $site_width} {
            lappend crowded $name
        } elseif {$index < $count - 1 && [lindex $cells [expr {$index + 1}] 0] - $x1 < $site_width} {
            lappend crowded $name
        }
    }
}
verdict padding [expr {![llength $crowded]}] \
    "$padded_count flagged cells, [llength $crowded] without a free site beside[expr {[llength $crowded] ? ", first [lindex $crowded 0]" : ""}]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals on met1 to met4, and the clock trunks among them
lassign $signal_layers bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set trunks_inside 1
foreach layer $clock_trunk_layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $bottom_level || $level > $top_level} {
        set trunks_inside 0
    }
}
verdict layer_settings [expr {$signal_layers eq {met1 met4} && $trunks_inside}] \
    "signals $bottom_layer to $top_layer, clock trunks on $clock_trunk_layers"
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] [$layer getName]"
            }
        }
    }
}
verdict layers_used [expr {![llength $above]}] "[llength $above] shapes above $top_layer"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set line [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
puts $report $line
close $report
puts $line
if {$failures} {
    exit 1
}
