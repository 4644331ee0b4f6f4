# ============================================================================
# synth.tcl : Yosys synthesis of gc_decoder for sky130hd
# ============================================================================

yosys -import

# Inputs
set top       $::env(SYNTH_TOP)
set files     $::env(SYNTH_FILES)
set out       $::env(SYNTH_DIR)
set flat      [expr {![info exists ::env(SYNTH_HIERARCHY)] || $::env(SYNTH_HIERARCHY) == 0}]
set cells     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set liberty   $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
set srams     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set macros    [list \
    $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
# Mapping target, well under the 12.5 ns period. At 9.5 ns the lane's
# compare cone came out at 9.8 ns and missed by 1.6 ns after routing. At
# 6.0 ns it maps to 8.0 ns for 5% more cell area.
set period_ps 6000
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out

# Cells not to map to
set dont_use {}
foreach cell {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
} {
    lappend dont_use -dont_use $cell
}

# Kit cells and macros as black boxes
read_liberty -lib $liberty
foreach macro $macros {
    read_liberty -lib $macro
}

# Sources
# The reader flattens the design unless told to keep its modules.
set keep [expr {$flat ? {} : {--keep-hierarchy}}]
read_slang --ignore-assertions --threads $threads {*}$keep --top $top {*}$files
setattr -unset init

# Generic synthesis
if {$flat} {
    synth -top $top -flatten -noabc
} else {
    hierarchy -check -top $top
    synth -top $top -noabc
}
chformal -remove
delete t:\$print

# Clock gates for enable registers
# Inferred gates get scan_en on their test enable, as the RTL's own gates do,
# so that every register shifts in scan mode. A unit synthesised alone has no
# scan_en, and its gates keep the test enable tied low.
# Only enables of 32 flops or more get a gate. With gates down to 4 flops the
# tree builder met 461 gates, 128 of them behind the BCH store gate, and
# balanced them with 9 ns of delay buffers.
set before [tee -q -s result.string select -list t:sky130_fd_sc_hd__sdlclkp_1]
clockgate -pos sky130_fd_sc_hd__sdlclkp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 32
set inferred 0
foreach name [tee -q -s result.string select -list t:sky130_fd_sc_hd__sdlclkp_1] {
    if {$name in $before} continue
    incr inferred
    lassign [split $name /] module cell
    if {$module ne $top || ![llength [tee -q -s result.string select -list $top/w:scan_en]]} continue
    yosys cd $module
    connect -port $cell SCE scan_en
    yosys cd ..
}
log "Inferred clock gates: $inferred"

# Gates behind gates
# An inferred gate inside a lane, the BCH unit or the label store takes its
# clock from the unit's own gate, so its registers sit behind two gates. On
# run 17 the tree put such registers up to 1.5 ns after the registers of
# one gate level, on the launch side of the worst setup paths, and balancing
# the inner gates against the rest added delay buffers to every other branch.
# flow/flatten_gates.py moves each inner gate onto the outer gate's clock
# input and gives it the AND of both enables, which passes the same clock
# edges (the script's header gives the argument).
if {$flat} {
    set nested $out/gates_nested.json
    write_json $nested
    set moved [exec python3 [file join [file dirname [info script]] flatten_gates.py] \
        $nested $out/gates_flat.json $top]
    log $moved
    # The JSON carries the kit cells and macros as black boxes too
    design -reset
    read_json $out/gates_flat.json
    hierarchy -top $top
    file delete $nested $out/gates_flat.json
}

# Register names
# Flops are named after their output bits so that equivalence and the
# constraints find them.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Mapping
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero

# The flow's area script, with the delay target given to the mapper and the
# sizer. It maps for delay and then buffers and sizes, which gave the shortest
# slow-corner paths of the scripts tried.
set script [open $out/abc.script w]
puts $script "strash\ndch\nmap -D $period_ps\ntopo\nstime -c\nbuffer -c\nupsize -c -D $period_ps\ndnsize -c -D $period_ps"
close $script
abc -D $period_ps -liberty $liberty {*}$dont_use -script $out/abc.script
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

# Reports
set stat_libs [list -liberty $liberty]
foreach macro $macros {
    lappend stat_libs -liberty $macro
}
if {$flat} {
    tee -q -o $out/cells.rpt stat {*}$stat_libs
    write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
} else {
    tee -q -o $out/units.rpt stat -top $top {*}$stat_libs

    # Cells by unit, copies of one unit added up
    # Each module section is one instance, named TYPE$TOP.PATH, and its cell
    # line leaves out its submodules.
    set counts  [dict create]
    set module  ""
    set report  [open $out/units.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "=== design hierarchy*" $line]} break
        if {[regexp {^=== (\S+) ===} $line -> module]} continue
        if {$module eq "" || ![regexp {^\s*(\d+)\s.*\scells$} $line -> count]} continue
        set unit (top)
        if {[regexp [format {\$%s\.([^.]+)} $top] $module -> instance]} {
            regsub {\[\d+\]$} $instance "" unit
        }
        dict incr counts $unit $count
        set module ""
    }
    close $report

    set summary [open $out/units_summary.rpt w]
    set total   0
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        puts $summary [format "%-16s %8d" $unit $count]
        incr total $count
    }
    puts $summary [format "%-16s %8d" total $total]
    close $summary
}
