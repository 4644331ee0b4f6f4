# ============================================================================
# views.tcl : hand-off views of the final database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

set final_dir $build_dir/final
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set part      $::env(VIEW_PART)

# ----------------------------------------------------------------------------
# Timing views of one corner
# ----------------------------------------------------------------------------

# One corner a session. With several loaded, the fast view would get the
# slow corner's clock-to-output and hide hold misses at the chip level.
if {$part ne "abstract"} {
    set lib_name [dict get $corner_libs $part]
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$lib_name.lib
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    read_db $final_dir/$design.odb

    # Parasitics
    # The technology LEF gives the cuts a sheet resistance, far below the
    # kit's resistance per cut, so the kit's figures (ohm) are set first.
    set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
    set tech [ord::get_db_tech]
    foreach {layer ohms} $cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    set rc_rules [dict get {slow max typ nom fast min} $part]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
    write_spef $views_dir/${design}_$lib_name.spef

    # Constraints
    # The SDC's driving cells stay out of the model, since the chip times its
    # own drivers into the pins. set_drive alone leaves the cells in place.
    set ::clock_tree_built 1
    rename set_driving_cell view_set_driving_cell
    proc set_driving_cell {args} {}
    read_constraints
    rename set_driving_cell {}
    rename view_set_driving_cell set_driving_cell

    # The SPEF is read after the port loads, which OpenSTA otherwise times
    # wrongly. The models' clock to output came out 0.1 ns long at 0.05 pF.
    read_spef $views_dir/${design}_$lib_name.spef

    write_timing_model -library_name ${design}_$lib_name $views_dir/${design}_$lib_name.lib

    # Integration constraints, with the port budgets at typical
    if {$part eq "typ"} {
        write_sdc -no_timestamp $views_dir/${design}_func.sdc
    }
    exit
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_db $final_dir/$design.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

write_verilog $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_power.v

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc um {value} {
    format %.3f [expr {double($value) / $::units}]
}

# Rectangles that tile the die polygon, one per run of equal spans
set points  [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
}
set ys [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set outline_rects {}
set previous {}
foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set crossings {}
    foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
        lassign $a ax ay
        lassign $b bx by
        if {$ax == $bx && min($ay, $by) <= $y0 && max($ay, $by) >= $y1} {
            lappend crossings $ax
        }
    }
    set spans [lsort -integer $crossings]
    if {$spans eq $previous} {
        foreach index $open {
            lset outline_rects $index 3 $y1
        }
        continue
    }
    set open {}
    foreach {x0 x1} $spans {
        lappend open [llength $outline_rects]
        lappend outline_rects [list $x0 $y0 $x1 $y1]
    }
    set previous $spans
}

# Parts of a rectangle outside another
proc subtract {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    set my0 [expr {max($y0, $cy0)}]
    set my1 [expr {min($y1, $cy1)}]
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    if {$cx0 > $x0} { lappend pieces [list $x0 $my0 $cx0 $my1] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $my0 $x1 $my1] }
    return $pieces
}

# Reserved bands, as the floorplan's routing blockages on their layer. The
# notch holds blockages on every layer as well, which lie outside the L.
proc inside_outline {rect} {
    lassign $rect x0 y0 x1 y1
    foreach outline $::outline_rects {
        lassign $outline ox0 oy0 ox1 oy1
        if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
            return 1
        }
    }
    return 0
}

set band_rects {}
foreach obstruction [$block getObstructions] {
    set box  [$obstruction getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$box getTechLayer] getName] eq $reserved_layer && [inside_outline $rect]} {
        lappend band_rects $rect
    }
}
if {![llength $band_rects]} {
    utl::error FLW 60 "No $reserved_layer routing blockage for the reserved bands."
}
set reserved_rects $outline_rects
foreach band $band_rects {
    set reserved_rects [concat {*}[lmap rect $reserved_rects {subtract $rect $band}]]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Obstructions cover the L on every routing layer up to met4, the signal
# layers of the block, and leave the notch, the bands on met4 and met5 free
# for the chip.
set obstruction_layers {met1 met2 met3 met4}

set lef [open $views_dir/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
set die [$block getDieArea]
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN [um [expr {-[$die xMin]}]] [um [expr {-[$die yMin]}]] ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set use  [$bterm getSigType]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

puts $lef "  OBS"
foreach layer $obstruction_layers {
    puts $lef "    LAYER $layer ;"
    set rects [expr {$layer eq $reserved_layer ? $reserved_rects : $outline_rects}]
    foreach rect $rects {
        puts $lef "      RECT [join [lmap value $rect {um $value}]] ;"
    }
}
puts $lef "  END"
puts $lef "END $design\nEND LIBRARY"
close $lef

# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------

# The edge a pin shape touches, or over the block for the supply straps
proc pin_edge {box} {
    global outline_rects die
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 == [$die xMin]} { return left }
    if {$x1 == [$die xMax]} { return right }
    if {$y0 == [$die yMin]} { return bottom }
    if {$y1 == [$die yMax]} { return top }
    foreach rect $outline_rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {($y1 == $ry1 || $y0 == $ry0) && $x0 >= $rx0 && $x1 <= $rx1 && $ry1 < [$die yMax]} {
            return notch
        }
        if {($x1 == $rx1 || $x0 == $rx0) && $y0 >= $ry0 && $y1 <= $ry1 && $rx1 < [$die xMax]} {
            return notch
        }
    }
    return over
}

set pins [open $views_dir/${design}_pins.csv w]
puts $pins "pin,direction,use,layer,x_min_um,y_min_um,x_max_um,y_max_um,edge"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $pins [join [list [$bterm getName] [string tolower [$bterm getIoType]] \
                [string tolower [$bterm getSigType]] [[$box getTechLayer] getName] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [pin_edge $box]] ,]
        }
    }
}
close $pins

# ----------------------------------------------------------------------------
# Scan description
# ----------------------------------------------------------------------------

set buffer_master {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv|clkinvlp|bufinv)\w*$}

# Next scan flop or scan output on a net, through buffers and inverters
proc next_scan_load {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_output\\\[*" [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst]
            }
            if {[regexp $::buffer_master [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

set scan [open $views_dir/${design}_scan.txt w]
puts $scan "# Scan chains of $design, traced in the final database"
puts $scan "#"
# Shift mode as its constraints set it
set shift_settings {}
foreach line [split [exec cat $::env(SHIFT_SDC)] \n] {
    if {[regexp {^\s*(create_clock|set_case_analysis)\s} $line]} {
        lappend shift_settings "#   [string trim $line]"
    }
}
puts $scan "# Shift mode, from [file tail $::env(SHIFT_SDC)]:"
puts $scan [join $shift_settings \n]
puts $scan "#"
puts $scan "# Every chain shifts on the rising edge of its clock, enabled by $scan_enable."
puts $scan ""
puts $scan [format "%-6s %-12s %-13s %-6s %6s  %s" chain scan_in scan_out clock length "first flop / last flop"]
set orders {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net    [[$block findBTerm "$scan_input\[$chain\]"] getNet]
    set order  {}
    set clocks {}
    set end   {}
    while {[set load [next_scan_load $net]] ne {}} {
        lassign $load kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        lappend order [string map {\\ {}} [$object getName]]
        set clock [odb::dbStringProperty_find $object scan_clock]
        lappend clocks [expr {$clock eq "NULL" ? "unknown" : [$clock getValue]}]
        set output [$object findITerm Q]
        if {$output eq "NULL"} {
            set output [$object findITerm Q_N]
        }
        set net [$output getNet]
    }
    if {$end ne "$scan_output\[$chain\]"} {
        utl::error FLW 61 "Scan chain $chain from $scan_input\[$chain\] ends at '$end'."
    }
    set clock [join [lsort -unique $clocks] ,]
    puts $scan [format "%-6d %-12s %-13s %-6s %6d  %s / %s" $chain "$scan_input\[$chain\]" $end \
        $clock [llength $order] [lindex $order 0] [lindex $order end]]
    lappend orders $order
}

# Flop order, from scan input to scan output
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $scan "\nchain $chain"
    puts $scan [join [lindex $orders $chain] \n]
}
close $scan
