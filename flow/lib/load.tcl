# ============================================================================
# load.tcl : settings, kit views and stage databases
# ============================================================================

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set rules_dir  $build_dir/rules
set report_dir $build_dir/reports
file mkdir $report_dir

source $::env(BLOCK_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# Slow corner only, where setup binds at placement
proc read_timing_views {} {
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------

proc read_stage {name} {
    read_timing_views
    read_db $::build_dir/$name.odb
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb
}

# scan_mode is held at 0 by case analysis, which hides its net from
# repair_design: on run 14's final its port buffer drove 2.2 ns of slew at
# ss, and 2,618 pins were over 0.5 ns. The case is lifted for repair_design
# alone.
proc repair_design_all_nets {} {
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
    set_case_analysis 0 [get_ports scan_mode]
}

# Functional constraints, wire estimates and cells kept out of repair
proc read_constraints {} {
    read_sdc $::env(FUNC_SDC)
    set_dont_use $::dont_use
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -signal -resistance $::signal_wire_res -capacitance $::signal_wire_cap
    uplevel #0 [list source $::rules_dir/clock.tcl]
    set_wire_rc -clock -layer [lindex $::clock_trunk_layers 0]
    set_routing_layers -signal [join $::signal_layers -]
}
