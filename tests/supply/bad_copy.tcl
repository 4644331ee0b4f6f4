# ============================================================================
# bad_copy.tcl : supply database with one SRAM ring left unfed
# ============================================================================

# Writes a copy of SUPPLY_DB whose first macro has lost its ring pins, which
# check_supply.tcl must fail
read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]

set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
set box [$macro getBBox]
set removed 0
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        set shape [lindex [$bpin getBoxes] 0]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            odb::dbBPin_destroy $bpin
            incr removed
        }
    }
}
puts "Ring pins removed from [$macro getName]: $removed"
write_db $::env(SUPPLY_BAD_DB)
