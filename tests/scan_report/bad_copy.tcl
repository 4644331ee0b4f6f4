# ============================================================================
# bad_copy.tcl : database copy with one broken scan chain
# ============================================================================

# SCAN_BAD_CASE is bypass (the next flop takes the chosen flop's scan input,
# so the flop is off its chain) or cut (the chosen flop's scan input is left
# open). SCAN_BAD_FLOP counts scan flops in database order.

read_db $::env(SCAN_REPORT_DB)
set block [ord::get_db_block]
set case $::env(SCAN_BAD_CASE)
set target $::env(SCAN_BAD_FLOP)

# A scan flop whose output net feeds the next flop's scan input directly
set count 0
set chosen {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
    }
    if {[incr count] < $target} {
        continue
    }
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next $iterm
        }
    }
    if {$next ne {}} {
        set chosen $inst
        break
    }
}
if {$chosen eq {}} {
    utl::error FLW 82 "bad_copy: no scan flop from number $target feeds the next directly."
}

set scan_net [[$chosen findITerm SCD] getNet]
[$chosen findITerm SCD] disconnect
if {$case eq "bypass"} {
    $next disconnect
    $next connect $scan_net
}
puts "bad_copy: $case at [$chosen getName]"
write_db $::env(SCAN_BAD_DB)
