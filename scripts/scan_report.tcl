# ============================================================================
# scan_report.tcl : scan chains and the flops left off them
# ============================================================================

# Run by make scan-report. SCAN_REPORT_DB names the database, SCAN_REPORT
# the report, and the block's setup gives the chains and the exclusion rule.

source $::env(BLOCK_DIR)/setup.tcl
set database    $::env(SCAN_REPORT_DB)
set report_path $::env(SCAN_REPORT)

# Core chains may differ by this share of their mean length
set balance_limit 0.01

set flop_master   {^sky130_fd_sc_hd__s?e?df\w+$}
set latch_master  {^sky130_fd_sc_hd__dl[xr]\w+$}
set buffer_master {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv|clkinvlp|bufinv)\w*$}
set gate_master   {^sky130_fd_sc_hd__s?dlclkp_\w+$}

read_db $database
set block [ord::get_db_block]

set failures 0
set lines [list "database  $database"]
proc verdict {name ok detail} {
    global failures lines
    set line [format "%-4s  %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    lappend lines $line
    puts $line
    if {!$ok} {
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters, as {flop INST} and {port NAME}
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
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
            } elseif {[regexp $::buffer_master [master_name $inst]]} {
                foreach output [signal_pins $inst OUTPUT] {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Port that drives a net, back through buffers, inverters and clock gates
set port_of_net [dict create]
proc source_port {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set id [$net getId]
    if {[dict exists $::port_of_net $id]} {
        return [dict get $::port_of_net $id]
    }
    set port {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$port ne {} || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp $::gate_master [master_name $inst]]} {
            set port [source_port [[$inst findITerm CLK] getNet]]
        } elseif {[regexp $::buffer_master [master_name $inst]]} {
            set port [source_port [[lindex [signal_pins $inst INPUT] 0] getNet]]
        }
    }
    dict set ::port_of_net $id $port
    return $port
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chained [dict create]
set lengths {}
set chain_lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {$chain < $core_chains ? $core_clock_port : $channel_clock_port}]
    set scan_in [$block findBTerm "$scan_input\[$chain\]"]
    set end_port "$scan_output\[$chain\]"
    if {$scan_in eq "NULL"} {
        verdict "chain $chain" 0 "no port $scan_input\[$chain\]"
        continue
    }

    # Walk from the scan input until the scan output
    set net [$scan_in getNet]
    set order {}
    set problems {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "[llength $loads] scan loads after [llength $order] flops"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne $end_port} {
                lappend problems "ends at $object"
            }
            break
        }
        if {[dict exists $chained [$object getName]]} {
            lappend problems "reaches [$object getName] a second time"
            break
        }
        dict set chained [$object getName] $chain
        lappend order $object
        set output [$object findITerm Q]
        if {$output eq "NULL"} {
            set output [$object findITerm Q_N]
        }
        set net [$output getNet]
    }

    # Clock domain, scan enable and exclusion of every flop on the chain
    set foreign {}
    set unenabled {}
    set synchronizers {}
    foreach inst $order {
        if {[source_port [[$inst findITerm CLK] getNet]] ne $clock} {
            lappend foreign [$inst getName]
        }
        set enable [$inst findITerm SCE]
        if {$enable eq "NULL" || [source_port [$enable getNet]] ne $scan_enable} {
            lappend unenabled [$inst getName]
        }
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} {
                lappend synchronizers [$inst getName]
            }
        }
    }
    if {[llength $foreign]} {
        lappend problems "[llength $foreign] flops not on $clock, first [lindex $foreign 0]"
    }
    if {[llength $unenabled]} {
        lappend problems "[llength $unenabled] flops not enabled by $scan_enable, first [lindex $unenabled 0]"
    }
    if {[llength $synchronizers]} {
        lappend problems "[llength $synchronizers] flops match $scan_exclude, first [lindex $synchronizers 0]"
    }
    if {![llength $order]} {
        lappend problems "no flop"
    }
    verdict "chain $chain" [expr {![llength $problems]}] [join [concat \
        [list "[llength $order] flops on $clock from $scan_input\[$chain\]"] $problems] ", "]

    if {$chain < $core_chains} {
        lappend lengths [llength $order]
    }
    if {[llength $order]} {
        lappend chain_lines [format "%-6d %-8s %7d  %s / %s" $chain $clock [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}

# Core chain balance
if {[llength $lengths] == $core_chains} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set mean     [expr {double([tcl::mathop::+ {*}$lengths]) / $core_chains}]
    set spread   [expr {($longest - $shortest) / $mean}]
    verdict "core balance" [expr {$spread <= $balance_limit}] \
        [format "longest %d, shortest %d, spread %.2f%% (limit %.0f%%)" \
            $longest $shortest [expr {100 * $spread}] [expr {100 * $balance_limit}]]
} else {
    verdict "core balance" 0 "[llength $lengths] of $core_chains core chains traced"
}

# ----------------------------------------------------------------------------
# Flops left off
# ----------------------------------------------------------------------------

# Each is matched to the rule of the scan replacement that kept it plain
set flops 0
set off_lines {}
set unexplained 0
foreach inst [$block getInsts] {
    set master [master_name $inst]
    set name [$inst getName]
    if {[regexp $latch_master $master]} {
        lappend off_lines [format "%-64s %s" $name "latch, which no scan rule covers"]
        incr unexplained
        continue
    }
    if {![regexp $flop_master $master]} {
        continue
    }
    incr flops
    if {[dict exists $chained $name]} {
        continue
    }
    set reason {}
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set reason "synchronizer, scan_exclude $pattern"
        }
    }
    if {$reason eq {} && [$inst findITerm CLK_N] ne "NULL"} {
        set reason "negative-edge flop, which has no scan twin"
    }
    if {$reason eq {}} {
        incr unexplained
        if {[$inst findITerm SCD] ne "NULL"} {
            set reason "scan flop on no chain"
        } else {
            set reason "plain flop that no rule excludes"
        }
    }
    lappend off_lines [format "%-64s %s" $name $reason]
}
set on_chains [dict size $chained]
verdict "flops off chains" [expr {$unexplained == 0}] \
    "[llength $off_lines] off chains, $unexplained without a scan rule"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set share [expr {$flops ? 100.0 * $on_chains / $flops : 0.0}]
set summary [list \
    [format "%-22s %7d" "flops" $flops] \
    [format "%-22s %7d  %.2f%%" "on chains" $on_chains $share] \
    [format "%-22s %7d" "off chains" [llength $off_lines]] \
    "" \
    [format "%-6s %-8s %7s  %s" chain clock flops "first / last"] \
    {*}$chain_lines \
    "" \
    "Flops off every chain" \
    {*}$off_lines \
    ""]
set lines [linsert $lines 1 {*}$summary]
lappend lines "failures  $failures"
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report [join $lines \n]
close $report
puts [join $summary \n]
if {$failures > 0} {
    utl::error FLW 80 "scan_report: $failures failures, see $report_path"
}
