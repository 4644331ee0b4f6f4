# ============================================================================
# clock_tree_report.tcl : clock-pin slew at tt and port-register latency
# ============================================================================

# A reading of a built clock tree, for trials at the tree stage, where no
# sign-off runs: it judges nothing, and signoff's clocks check on the final
# layout is the verdict. Run from the project's root by 'make clock-report'
# (CLOCK_STAGE names the stage database, CLOCK_SPEF optionally its SPEF;
# placement estimates otherwise).
#
# 1. Clock-pin slew with the typical cells loaded, against 150 ps: the
#    number of pins over and the worst tree nets.
# 2. With the slow cells loaded, each register's clock latency, counted as
#    signoff's SDC helper counts it, and how many port registers lie more
#    than 0.5 ns from the registers' mean. A port register here is the end
#    of a timed path from an input or the start of one to an output.

source flow/lib/load.tcl
set stage $::env(CLOCK_STAGE)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

proc load_corner {lib} {
    read_liberty $lib
    foreach macro $::env(MACRO_LIBS) {
        read_liberty $macro
    }
    read_physical_views
    read_db $::build_dir/$::stage.odb
    set ::clock_tree_built 1
    read_constraints
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        read_spef $::env(CLOCK_SPEF)
    } else {
        estimate_parasitics -placement
    }
}

set mode $::env(CLOCK_PART)
if {$mode eq "slew"} {
    load_corner $cells/sky130_fd_sc_hd__tt_025C_1v80.lib
    set block [ord::get_db_block]
    set rows {}
    set over 0
    set pins 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver "-"
        set worst 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
                continue
            }
            incr pins
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew > 0.150} {
                incr count
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {$count} {
            incr over $count
            lappend rows [list $worst $count [$net getName] $driver]
        }
    }
    puts [format "clock pins %d, over 150 ps at tt %d" $pins $over]
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
        lassign $row worst count name driver
        puts [format "  %4.0f ps  %3d pins  %s (%s)" [expr {$worst * 1000}] $count $name $driver]
    }
} else {
    load_corner $::env(SLOW_LIB)
    source /opt/signoff/sdc.tcl
    set latencies [::clock_arrival::latencies]
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_name $port] ni {clk ch_clk}} {
            lappend inputs $port
        }
    }
    set port_regs {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        lappend port_regs [get_name [[get_property $path endpoint] instance]]
    }
    foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[$start instance] ne "NULL"} {
            lappend port_regs [get_name [$start instance]]
        }
    }
    set port_regs [lsort -unique $port_regs]
    foreach clock {clk ch_clk} {
        set values {}
        dict for {pin corners} [dict get $latencies $clock] {
            lappend values [lindex [dict values $corners] 0]
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set count 0
        set far 0
        dict for {pin corners} [dict get $latencies $clock] {
            if {[get_name [$pin instance]] in $port_regs} {
                incr count
                if {abs([lindex [dict values $corners] 0] - $mean) > 0.5e-9} {
                    incr far
                }
            }
        }
        puts [format "%s: %d registers, latency mean %.2f ns, from %.2f to %.2f ns at ss; %d of %d port registers beyond 0.5 ns of the mean" \
            $clock [llength $values] [expr {$mean * 1e9}] \
            [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {[tcl::mathfunc::max {*}$values] * 1e9}] $far $count]
    }
}
