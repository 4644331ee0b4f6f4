# ============================================================================
# floorplan.tcl : gc_decoder macro rows, channels and pins
# ============================================================================

# Core edges in um
set core_left    $margin_x
set core_bottom  $margin_y
set core_top     [expr {$height - $margin_y}]
set leg_right    [expr {$half_width - $margin_x}]
set leg_top      [expr {$half_height - $margin_y}]

set grid [[ord::get_db_tech] getManufacturingGrid]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc find_macro {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $::macro_masters [$master getName]]
            && [string match "$name.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1 "Expected one macro under $name, found [llength $found]."
    }
    return [lindex $found 0]
}

proc macro_size {name} {
    set master [[find_macro $name] getMaster]
    list [expr {double([$master getWidth]) / $::units}] [expr {double([$master getHeight]) / $::units}]
}

# Lower-left corner in um, on the manufacturing grid
proc place_macro_at {name x y orientation} {
    set inst [find_macro $name]
    $inst setOrient $orientation
    $inst setLocation \
        [expr {round($x * $::units / $::grid) * $::grid}] \
        [expr {round($y * $::units / $::grid) * $::grid}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    foreach rect $::reserved_rects {
        lassign $rect x0 y0 x1 y1
        if {[$box xMax] > $x0 * $::units && [$box xMin] < $x1 * $::units
            && [$box yMax] > $y0 * $::units && [$box yMin] < $y1 * $::units} {
            utl::error FLW 2 "Macro $name lies in a reserved band."
        }
    }
    utl::report [format "Macro %-12s %-4s at (%.3f, %.3f)" $name $orientation \
        [expr {double([$box xMin]) / $::units}] [expr {double([$box yMin]) / $::units}]]
}

# LLR buffer along the top of the short leg. Both port-1 read edges face down
# onto the feed, both port-0 control edges face the middle channel, and the
# port-0 data edges face a write channel under the core's top edge.
lassign $llr_macros llr0 llr1
lassign [macro_size $llr0] llr_width llr_height
set llr_row  [expr {2 * $llr_width + $channel_active + 2 * $channel_tied}]
set llr_top  [expr {$core_top - $channel_active}]
if {$leg_right - $core_left >= $llr_row} {
    set side [expr {($leg_right - $core_left - 2 * $llr_width - $channel_active) / 2.0}]
    set llr_x0 [expr {$core_left + $side}]
    set llr_x1 [expr {$llr_x0 + $llr_width + $channel_active}]
    set llr_bottom [expr {$llr_top - $llr_height}]
    place_macro_at $llr0 $llr_x0 $llr_bottom R180
    place_macro_at $llr1 $llr_x1 $llr_bottom MX
    set llr_right [expr {$llr_x1 + $llr_width}]
} else {
    # A short leg too narrow for the row takes the pair stacked on its left
    # edge, still unrotated, with the port-0 data edge of the lower macro
    # facing the port-1 edge of the upper one.
    utl::warn FLW 3 "Short leg narrower than the LLR row ($llr_row um): macros stacked on the left edge."
    set llr_x0 [expr {$core_left + $channel_tied}]
    set llr_bottom [expr {$llr_top - 2 * $llr_height - $channel_active}]
    place_macro_at $llr1 $llr_x0 [expr {$llr_top - $llr_height}] MX
    place_macro_at $llr0 $llr_x0 $llr_bottom R180
    set llr_right [expr {$llr_x0 + $llr_width}]
}

# Spectrum buffer on the bottom edge of the long leg's left half, port 0
# facing up onto the lanes and the port-0 control edges facing each other
lassign $spectrum_macros spectrum0 spectrum1
lassign [macro_size $spectrum0] spectrum_width spectrum_height
set spectrum_x1 [expr {$core_left + $spectrum_width + $channel_active}]
set spectrum_right [expr {$spectrum_x1 + $spectrum_width}]
if {$spectrum_right > $half_width} {
    utl::warn FLW 4 "Spectrum row ends at $spectrum_right um, past the long leg's left half."
}
place_macro_at $spectrum0 $core_left   $core_bottom R180
place_macro_at $spectrum1 $spectrum_x1 $core_bottom MX

# Decision buffer split across the junction, so that no macro pair walls
# off the long leg where the legs meet. The lower macro sits on the bottom
# edge beside the spectrum row with its port-0 data edge up, the upper one
# in the short leg's bottom corner with its data edge down, and the coset
# unit between them. The upper macro stands off the leg's right edge, where
# its port-1 pins are tied off, by a channel that carries the input unit's
# write nets up to the LLR row.
lassign $decision_macros decision0 decision1
lassign [macro_size $decision0] decision_width decision_height
set decision_x  [expr {$spectrum_right + $channel_active}]
set decision1_x [expr {$leg_right - $decision_edge_channel - $decision_width}]
place_macro_at $decision0 $decision_x $core_bottom MX
place_macro_at $decision1 $decision1_x $leg_top R0
set decision_right [expr {$decision_x + $decision_width}]
utl::report [format "Decision macros %.1f um apart" [expr {$leg_top - $core_bottom - $decision_height}]]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Soft blockages keep global placement out of the LLR and spectrum channels,
# whose mouths would otherwise overflow in routing. The decision channel
# holds the coset unit and stays open.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $::block \
        [expr {round($x0 * $::units)}] [expr {round($y0 * $::units)}] \
        [expr {round($x1 * $::units)}] [expr {round($y1 * $::units)}]]
    $blockage setSoft
}

soft_blockage $core_left $llr_bottom [expr {max($leg_right, $llr_right)}] $core_top
soft_blockage $core_left $core_bottom $decision_x [expr {$core_bottom + $spectrum_height}]
soft_blockage [expr {$decision1_x + $decision_width}] $leg_top $leg_right [expr {$leg_top + $decision_height}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            utl::error FLW 6 "No port matches $pattern."
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Nearest track of the layer to a coordinate in um, in um
proc track {layer along coordinate} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [expr {round($coordinate * $::units)}]
    set best [lindex $tracks 0]
    foreach value $tracks {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return [expr {double($best) / $::units}]
}

# Pins touch the die edge from inside. Horizontal edges take the vertical
# pin layer, the left edge the horizontal one.
set vertical_layer   [dict get $pin_layer_edge vertical]
set horizontal_layer [dict get $pin_layer_edge horizontal]
set pin_depth        1.0

proc place_on_edge {name edge position} {
    set depth $::pin_depth
    switch $edge {
        left {
            set y [track $::horizontal_layer y $position]
            place_pin -pin_name $name -layer $::horizontal_layer \
                -location [list [expr {$depth / 2.0}] $y] -pin_size [list $depth 0.30]
        }
        bottom {
            set x [track $::vertical_layer x $position]
            place_pin -pin_name $name -layer $::vertical_layer \
                -location [list $x [expr {$depth / 2.0}]] -pin_size [list 0.14 $depth]
        }
        notch {
            set x [track $::vertical_layer x $position]
            place_pin -pin_name $name -layer $::vertical_layer \
                -location [list $x [expr {$::half_height - $depth / 2.0}]] -pin_size [list 0.14 $depth]
        }
    }
}

# Evenly over a span, in port order
proc spread {names edge start end} {
    set count [llength $names]
    set step [expr {($end - $start) / max($count, 1)}]
    set position [expr {$start + $step / 2.0}]
    foreach name $names {
        place_on_edge $name $edge $position
        set position [expr {$position + $step}]
    }
}

# Channel and stream pins lie between the decision macros and the first band,
# over the input and output units
set first_band [lindex [lsort -real -index 0 $reserved_rects] 0]
set interface_start [expr {$decision_right + $channel_tied}]
set interface_end   [expr {[lindex $first_band 0] - $channel_tied}]
spread [ports $channel_pins] notch  $interface_start $interface_end
spread [ports $stream_pins]  bottom $interface_start $interface_end

# Clock near the middle of the long leg, resets and test controls beside it
lassign $clock_pin clock_name clock_fraction
set clock_y [expr {$clock_fraction * $height}]
place_on_edge $clock_name left $clock_y
set offset 0
foreach name [ports $control_pins] {
    incr offset
    set side [expr {$offset % 2 ? -1 : 1}]
    place_on_edge $name left [expr {$clock_y + $side * $control_step * (($offset + 1) / 2)}]
}

# Scan pins in chain order from the bottom, each input beside its output
set scan_names {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lassign $scan_pin_span scan_low scan_high
spread $scan_names left [expr {$scan_low * $height}] [expr {$scan_high * $height}]
