# ============================================================================
# cts_repair.tcl : clock gate and port register balance, timing repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage 4_1_tree
set ::clock_tree_built 1
read_flow_constraints
source $rules_dir/padding.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clone_gates.tcl]

# ----------------------------------------------------------------------------
# Clock cells in the bands
# ----------------------------------------------------------------------------

source $rules_dir/bands.tcl
source [file join [file dirname [info script]] band_clocks.tcl]
move_clock_cells_out_of_bands $band_clock_passes $band_clock_clearance_um
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Gates that drive slow loads get a buffer first, so that the balance
# measures the domains as they will stay
source [file join [file dirname [info script]] clock_slew.tcl]
buffer_slow_gate_outputs
global_connect
detailed_placement
estimate_parasitics -placement

# Each gate's registers are brought to the clock's mean arrival
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] gate_balance.tcl]
balance_clock_gates
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers and input buffers
# ----------------------------------------------------------------------------

# The tree balances registers by domain and leaves port registers more
# than a nanosecond from the mean arrival that the port budgets count from.
# Each is brought near the mean here, ahead of timing repair. The
# constraints are not read again, since the SDC helper warns that OpenSTA
# can crash once an input delay with a reference pin is deleted, so repair
# keeps the reference register chosen above. Later stages and sign-off
# choose their own.
balance_port_registers

# Taps that the balancing placed beside drivers inside a band go out again.
# On run 17 16 clock nets, most of them such taps, still crossed the bands
# on met4 in global routing after the first move.
move_clock_cells_out_of_bands $band_clock_passes $band_clock_clearance_um

# Inputs get a buffer at the pin, which repair_timing then keeps
buffer_input_ports
detailed_placement
estimate_parasitics -placement
report_gate_offsets

set report_file $report_dir/4_cts.rpt
file delete $report_file
report_corner_slack $report_file

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design_all_nets
repair_timing -setup \
    -setup_margin $setup_margin \
    -repair_tns 100 \
    -max_passes $repair_passes
repair_timing -hold \
    -hold_margin $hold_margin \
    -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells that the tree and repair added
global_connect
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    utl::error FLW 71 "[llength $floating] supply pins unconnected, first [lindex $floating 0]."
}
check_input_port_buffers

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_gate_offsets
report_corner_slack $report_file
set report [open $report_file a]
puts $report "cells [llength [$block getInsts]]"
close $report
report_clock_skew -setup > $report_dir/4_cts_skew.rpt
report_clock_skew -hold >> $report_dir/4_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/4_cts_paths.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report_dir/4_cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_dir/4_cts_paths.rpt
utl::report [exec cat $report_file]

set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution [expr {double([[$block getDieArea] dx]) / $units / 1600.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $report_dir/4_cts.png

write_stage 4_cts
