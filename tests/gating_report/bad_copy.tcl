# ============================================================================
# bad_copy.tcl : database copy with one register off the clock tree
# ============================================================================

read_db $::env(GATING_DB)
set block [ord::get_db_block]

# The first lane register's clock pin goes to a net of its own with no driver
foreach inst [$block getInsts] {
    if {[string match {u_lane*_reg} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        break
    }
}
set clock_pin [$inst findITerm CLK]
$clock_pin disconnect
$clock_pin connect [odb::dbNet_create $block "[$inst getName]_clock_open"]
puts "bad_copy: clock open at [$inst getName]"
write_db $::env(GATING_BAD_DB)
