# ============================================================================
# check_supply.tcl : supply pieces of the block and their feed pins
# ============================================================================

# Run by make check-supply. SUPPLY_DB names the database and SUPPLY_REPORT
# the report. Inside the block each SRAM ring is a piece of its own, which
# only the chip's met5 joins to the straps, so the standard-cell grid is
# checked with the macros' supply pins set aside, and each ring on its own.

set database $::env(SUPPLY_DB)
set report_path $::env(SUPPLY_REPORT)
set supply_nets {VDD VSS}
set ring_layer met4
set ring_pins_min 2

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set failures 0
set lines [list "database $database"]
proc verdict {name ok detail} {
    global failures lines
    set line [format "%-4s  %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    lappend lines $line
    puts $line
    if {!$ok} {
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Ring pins
# ----------------------------------------------------------------------------

# Every ring side is a block pin on met4, where the chip's met5 drops
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macros [expr {[llength $macros] > 0}] "[llength $macros] macros"

foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set pin  [[$iterm getMTerm] getName]
        set net  [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $supply_nets} {
            verdict "[$inst getName]/$pin" 0 "not on a supply net"
            continue
        }
        set bterm [$block findBTerm [$net getName]]
        set inside 0
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    if {[[$shape getTechLayer] getName] ne $ring_layer} {
                        continue
                    }
                    if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                        [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                        incr inside
                    }
                }
            }
        }
        verdict "[$inst getName]/$pin" [expr {$inside >= $ring_pins_min}] \
            "[$net getName], $inside pin shapes on $ring_layer"
    }
}

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The grid must be one piece with the rings and their pins set aside, and
# it must have block pins of its own on the straps. The database is not
# written back.
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            $iterm disconnect
        }
    }
}
proc inside_macro {shape} {
    foreach inst $::macros {
        set box [$inst getBBox]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            return 1
        }
    }
    return 0
}
foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        verdict "$name grid" 0 "no such net"
        continue
    }
    set strap_pins 0
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            if {[inside_macro [lindex [$bpin getBoxes] 0]]} {
                odb::dbBPin_destroy $bpin
            } else {
                incr strap_pins
            }
        }
    }
    set status [catch {check_power_grid -net $name} message]
    verdict "$name grid" [expr {$status == 0 && $strap_pins > 0}] \
        "check_power_grid [expr {$status ? "failed: $message" : "one piece"}], $strap_pins strap pins"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lappend lines "failures $failures"
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report [join $lines \n]
close $report
if {$failures > 0} {
    utl::error FLW 70 "check_supply: $failures failures, see $report_path"
}
