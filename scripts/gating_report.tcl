# ============================================================================
# gating_report.tcl : registers behind clock gates and clock power
# ============================================================================

# Run by make gating-report. GATING_DB, GATING_SPEF, GATING_LIBS (typical
# corner), GATING_SDC, GATING_ACTIVITY (the workload's, as the sign-off's
# power check writes it) and GATING_REPORT name the files.

set corner       tt_025C_1v80
set clock_ports  {clk ch_clk}

# Register clock pins are measured by scaling their activity by this factor
set scale        1e-3

set flop_master   {^sky130_fd_sc_hd__s?e?df\w+$}
set buffer_master {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv|clkinvlp|bufinv)\w*$}
set gate_master   {^sky130_fd_sc_hd__s?dlclkp_\w+$}
set macro_master  {^sky130_sram_\w+$}

set failures 0
set checks {}
proc verdict {name ok detail} {
    global failures checks
    set line [format "%-4s  %-20s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    lappend checks $line
    puts $line
    if {!$ok} {
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Design and workload
# ----------------------------------------------------------------------------

foreach lib $::env(GATING_LIBS) {
    read_liberty $lib
}
read_db $::env(GATING_DB)
read_spef $::env(GATING_SPEF)

# Only the port drivers and loads of the constraints are applied, and no
# clock is created, as in the sign-off's power check, so that the figures
# compare with its own.
set file [open $::env(GATING_SDC)]
set command {}
foreach line [split [read $file] \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[regexp {^\s*set_(driving_cell|load)\s} $command]} {
        eval $command
    }
    set command {}
}
close $file

# The sign-off's annotation keeps its figures in a namespace of its own
namespace eval ::so {}
source $::env(GATING_ACTIVITY)

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

# Each port's network is walked through buffers, inverters and clock gates.
# Every register and macro keeps the number of gates above it. Tree cells
# without a load on their output are the clock tree's dummy loads.
set tree_cells {}
set dummy_loads {}
set gates {}
set network_pins {}
set registers {}
set macro_pins {}
set strays {}
foreach port $clock_ports {
    set root_net [[[[ord::get_db_block] findBTerm $port] getNet] getName]
    set root($port) [lrange [get_property [get_ports $port] activity] 0 1]
    set nets [list [list [get_nets $root_net] 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net depth
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell   [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set name   [get_property $pin lib_pin_name]
            if {[regexp $gate_master $master] && $name eq "CLK"} {
                set output [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]
                lappend gates [list $cell $port]
                lappend network_pins [list $pin $port] [list $output $port]
                set next [get_nets -quiet -of_objects $output]
                if {$next ni {{} NULL}} {
                    lappend nets [list $next [expr {$depth + 1}]]
                }
            } elseif {[regexp $gate_master $master]} {
                continue
            } elseif {[regexp $flop_master $master] && $name eq "CLK"} {
                lappend registers [list $cell $port $depth $pin]
                lappend network_pins [list $pin $port]
            } elseif {[regexp $macro_master $master]} {
                lappend macro_pins [list $pin $port $depth]
                lappend network_pins [list $pin $port]
            } elseif {[regexp $buffer_master $master]} {
                lappend tree_cells [list $cell $port]
                lappend network_pins [list $pin $port]
                set driving 0
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    lappend network_pins [list $output $port]
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ni {{} NULL}} {
                        lappend nets [list $next $depth]
                        set driving 1
                    }
                }
                if {!$driving} {
                    lappend dummy_loads [list $cell $port]
                }
            } else {
                lappend strays "[get_full_name $pin] ($master)"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Registers behind gates
# ----------------------------------------------------------------------------

set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    incr flops [regexp $flop_master [[$inst getMaster] getName]]
}
verdict "registers clocked" [expr {[llength $registers] == $flops}] \
    "[llength $registers] of $flops flops reached from [join $clock_ports { or }]"
verdict "clock loads" [expr {![llength $strays]}] \
    [join [linsert [lrange $strays 0 2] 0 "[llength $strays] clock pins on other cells"] ", "]
verdict "clock gates" [expr {[llength $gates] > 0}] "[llength $gates] gates"

# By port, by unit and by number of gates above
set count {}
set gated {}
foreach entry $registers {
    lassign $entry cell port depth
    regexp {^[^.\[]+} [get_full_name $cell] unit
    foreach key [list "port $port" "unit $unit" "depth $depth" "all"] {
        dict incr count $key
        if {$depth > 0} {
            dict incr gated $key
        }
    }
}
proc share_line {label key} {
    set total [dict get $::count $key]
    set behind [expr {[dict exists $::gated $key] ? [dict get $::gated $key] : 0}]
    return [format "%-18s %9d %9d %8.1f%%" $label $total $behind [expr {100.0 * $behind / $total}]]
}
set share_lines [list [format "%-18s %9s %9s %9s" group registers gated share]]
foreach port $clock_ports {
    if {[dict exists $count "port $port"]} {
        lappend share_lines [share_line $port "port $port"]
    }
}
foreach key [lsort [dict keys $count "unit *"]] {
    lappend share_lines [share_line [lindex $key 1] $key]
}
lappend share_lines [share_line total all]
set depth_lines [list [format "%-18s %9s" "gates above" registers]]
foreach key [lsort [dict keys $count "depth *"]] {
    lappend depth_lines [format "%-18s %9d" [lindex $key 1] [dict get $count $key]]
}
set macros_gated 0
foreach entry $macro_pins {
    incr macros_gated [expr {[lindex $entry 2] > 0}]
}

# ----------------------------------------------------------------------------
# Clock power
# ----------------------------------------------------------------------------

# Every pin of the networks must carry the workload's own activity. All
# activities are read before any power is found, because reading the
# registers' activities after it took OpenSTA over half an hour.
set missing {}
foreach entry $network_pins {
    if {[lindex [get_property [lindex $entry 0] activity] 2] ne "user"} {
        lappend missing [get_full_name [lindex $entry 0]]
    }
}
set annotated "[expr {[llength $network_pins] - [llength $missing]}] of [llength $network_pins] clock network pins annotated"
verdict "workload activity" [expr {![llength $missing]}] [join [linsert [lrange $missing 0 2] 0 $annotated] ", "]
set register_density {}
foreach entry $registers {
    lappend register_density [lindex [get_property [lindex $entry 3] activity] 0]
}
set async_pins {}
foreach entry $registers {
    foreach pin [get_pins -of_objects [lindex $entry 0]] {
        if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
            lappend async_pins [list $pin {*}[lrange [get_property $pin activity] 0 1]]
        }
    }
}

proc total_power {entries} {
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex [sta::instance_power [lindex $entry 0] [sta::cmd_scene]] 3]}]
    }
    return $sum
}

# Workload, with the gates as they ran
set design_power [lindex [sta::design_power [sta::cmd_scene]] 3]
set power(tree,gated) [total_power $tree_cells]
set power(dummy,gated) [total_power $dummy_loads]
set power(gates,gated) [total_power $gates]

# Every gate's enable held on, so the whole network runs at its port's rate
foreach entry $network_pins {
    sta::set_power_pin_activity [lindex $entry 0] {*}$root([lindex $entry 1])
}
foreach entry $gates {
    sta::set_power_pin_activity [get_pins -of_objects [lindex $entry 0] -filter "lib_pin_name==GATE"] 0 1
}
set power(tree,ungated) [total_power $tree_cells]
set power(dummy,ungated) [total_power $dummy_loads]
set power(gates,ungated) [total_power $gates]
set register_full {}
foreach entry $registers {
    lappend register_full [lindex [sta::instance_power [lindex $entry 0] [sta::cmd_scene]] 3]
}

# OpenSTA has no power of one pin, so a register's clock pin is the drop in
# its power when the clock pin's activity is scaled down. Set and reset pins
# are scaled with it, because OpenSTA shares an output's internal power among
# its related pins by their activity. They toggle only at reset.
foreach entry $registers {
    lassign $root([lindex $entry 1]) density duty
    sta::set_power_pin_activity [lindex $entry 3] [expr {$density * $scale}] $duty
}
foreach entry $async_pins {
    lassign $entry pin density duty
    sta::set_power_pin_activity $pin [expr {$density * $scale}] $duty
}
set power(registers,gated) 0.0
set power(registers,ungated) 0.0
foreach entry $registers full $register_full density $register_density {
    set port_density [lindex $root([lindex $entry 1]) 0]
    set low [lindex [sta::instance_power [lindex $entry 0] [sta::cmd_scene]] 3]
    set clock_pin [expr {($full - $low) / (1.0 - $scale)}]
    set power(registers,ungated) [expr {$power(registers,ungated) + $clock_pin}]
    set power(registers,gated) [expr {$power(registers,gated) + $clock_pin * $density / $port_density}]
}

foreach case {gated ungated} {
    set power(total,$case) [expr {$power(tree,$case) + $power(gates,$case) + $power(registers,$case)}]
}
set saving [expr {$power(total,ungated) - $power(total,gated)}]
verdict "clock power" [expr {$power(total,gated) > 0 && $saving >= 0}] \
    [format "%.2f mW with gating, %.2f mW with every enable held on" \
        [expr {1e3 * $power(total,gated)}] [expr {1e3 * $power(total,ungated)}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set power_lines [list [format "%-22s %9s %9s" part gated ungated]]
set dummy_label "  [llength $dummy_loads] dummy loads"
foreach {part label} [list tree "buffers and nets" dummy $dummy_label gates "clock gates" \
        registers "register clock pins" total total] {
    lappend power_lines [format "%-22s %9.2f %9.2f" $label \
        [expr {1e3 * $power($part,gated)}] [expr {1e3 * $power($part,ungated)}]]
}

set lines [list \
    "database  $::env(GATING_DB)" \
    "spef      $::env(GATING_SPEF)" \
    "activity  $::env(GATING_ACTIVITY)" \
    "" \
    "Registers behind clock gates, through any number of gates" \
    {*}$share_lines \
    "" \
    {*}$depth_lines \
    "" \
    [format "%-18s %9d" "clock gates" [llength $gates]] \
    [format "%-18s %9d  %d behind gates" "SRAM clock pins" [llength $macro_pins] $macros_gated] \
    "" \
    "Clock power at $corner (mW)" \
    {*}$power_lines \
    [format "%-22s %9.2f  %.1f%% of the clock power without gating" saving \
        [expr {1e3 * $saving}] [expr {100.0 * $saving / $power(total,ungated)}]] \
    [format "%-22s %9.2f  clock %.1f%% of it with gating" "design at the workload" \
        [expr {1e3 * $design_power}] [expr {100.0 * $power(total,gated) / $design_power}]] \
    "" \
    "OpenSTA power at $corner with the workload's activity on every pin, no clock" \
    "defined and the routed parasitics. The ungated case gives every clock network" \
    "pin its port's activity and holds every gate's enable high. Clock power is the" \
    "power of the clock buffers and inverters with the nets they drive, of the" \
    "gates with their output nets, and of the registers' clock pins, each the drop" \
    "in its register's power when the pin's activity is scaled by $scale." \
    "Dummy loads are counted with the buffers. The SRAM clock pins and each" \
    "port's wire to its first buffer are left out." \
    "" \
    {*}$checks \
    "failures  $failures"]
file mkdir [file dirname $::env(GATING_REPORT)]
set report [open $::env(GATING_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures > 0} {
    utl::error FLW 81 "gating_report: $failures failures, see $::env(GATING_REPORT)"
}
