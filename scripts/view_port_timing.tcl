# ============================================================================
# view_port_timing.tcl : port timing of the final block at one corner
# ============================================================================

# Run by make check-views, one corner a session. PORT_CORNER names the
# corner (slow, typ or fast), PORT_SPEF its parasitics and PORT_TIMING the
# table written. The table gives, for each port and clock, the figures that
# a timing model states at the pin: setup and hold of an input, and the
# longest and shortest clock to output.

source flow/lib/load.tcl
source flow/lib/corners.tcl

set corner   $::env(PORT_CORNER)
set lib_name [dict get $corner_libs $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$lib_name.lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $build_dir/final/$design.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cells, derates and loads are held back while the constraints
# are read, so that the block is first timed as its model is, and then as
# sign-off times it. The port delays are dropped, since OpenSTA can neither
# replace nor unset a delay with a reference pin.
set held_commands    {set_driving_cell set_timing_derate set_load}
set dropped_commands {set_input_delay set_output_delay}
set held {}
foreach command [concat $held_commands $dropped_commands] {
    rename $command held_$command
    proc $command {args} "lappend ::held \[list held_$command {*}\$args\]"
}
set ::clock_tree_built 1
read_constraints
foreach command [concat $held_commands $dropped_commands] {
    rename $command {}
    rename held_$command $command
}
read_spef $::env(PORT_SPEF)

# Every port is timed from or to the ideal edge of each clock at the pin,
# without uncertainty, so that its slack gives the figure at the pin
# directly, as a model states it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set clock_ports [lmap clock $clocks {get_name [lindex [get_property [get_clocks $clock] sources] 0]}]
set inputs  [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_name $port}] {}]
set outputs [lmap port [all_outputs] {get_name $port}]

# Worst slack, and whether a set_max_delay ends the path rather than a
# register's check
proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends] || [[lindex $ends 0] slack] >= 1e10} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [$end slack] [$end is_path_delay]]
}

# Worst slack of the paths to a port that a clock launches. The table
# stays empty where the clock launches none of the port's worst ten.
proc launched_by {clock args} {
    foreach end [find_timing_paths {*}$args -group_path_count 10 -endpoint_path_count 10] {
        if {[sta::get_full_name [sta::get_property $end startpoint_clock]] eq $clock && [$end slack] < 1e10} {
            return [$end slack]
        }
    }
    return {}
}

proc measure {conditions} {
    global clocks clock_ports inputs outputs table
    set ns 1e9
    foreach clock $clocks {
        set period [get_property [get_clocks $clock] period]
        foreach port $inputs {
            if {$port in $clock_ports} {
                continue
            }
            set_input_delay 0 -clock $clock [get_ports $port]
            lassign [worst -from [get_ports $port] -to [get_clocks $clock] -path_delay max] slack bounded
            if {$slack ne {}} {
                set figure [expr {$bounded ? "setup_max_delay" : "setup"}]
                lappend table [list $conditions $port $clock $figure [expr {$period - $slack * $ns}]]
            }
            lassign [worst -from [get_ports $port] -to [get_clocks $clock] -path_delay min] slack bounded
            if {$slack ne {}} {
                lappend table [list $conditions $port $clock hold [expr {-$slack * $ns}]]
            }
            unset_input_delay -clock $clock [get_ports $port]
        }
        foreach port $outputs {
            set_output_delay 0 -clock $clock [get_ports $port]
            set max [launched_by $clock -to [get_ports $port] -path_delay max]
            if {$max ne {}} {
                lappend table [list $conditions $port $clock output_max [expr {$period - $max * $ns}]]
            }
            set min [launched_by $clock -to [get_ports $port] -path_delay min]
            if {$min ne {}} {
                lappend table [list $conditions $port $clock output_min [expr {$min * $ns}]]
            }
            unset_output_delay -clock $clock [get_ports $port]
        }
    }
}

# ----------------------------------------------------------------------------
# Model conditions, then sign-off conditions
# ----------------------------------------------------------------------------

set table {}
measure model
foreach call $held {
    if {[lindex $call 0] in [lmap command $held_commands {string cat held_ $command}]} {
        [string range [lindex $call 0] 5 end] {*}[lrange $call 1 end]
    }
}

# OpenSTA times a port load set after the SPEF wrongly until the SPEF is
# read again
read_spef $::env(PORT_SPEF)
measure signoff

set file [open $::env(PORT_TIMING) w]
puts $file "conditions\tport\tclock\tfigure\tns"
foreach row $table {
    lassign $row conditions port clock figure value
    puts $file [format "%s\t%s\t%s\t%s\t%.5f" $conditions $port $clock $figure $value]
}
foreach call $held {
    if {[lindex $call 0] eq "held_set_load"} {
        foreach port [lindex $call end] {
            puts $file [format "signoff\t%s\t-\tload_pf\t%.5f" [get_name $port] [lindex $call end-1]]
        }
    }
}
foreach clock $clocks {
    puts $file [format "signoff\t%s\t%s\tmean_arrival\t%.5f" $clock $clock [mean_clock_arrival $clock]]
}
close $file
