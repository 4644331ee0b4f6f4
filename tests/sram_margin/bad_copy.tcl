# ============================================================================
# bad_copy.tcl : database with an inverter after one SRAM output
# ============================================================================

read_db $::env(SRAM_GOOD_DB)
set block [ord::get_db_block]

# First macro output with a load
set output ""
foreach inst [$block getInsts] {
    if {![string match "sky130_sram_*" [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![string match "dout*" [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            set output $iterm
            break
        }
    }
    if {$output ne ""} break
}
if {$output eq ""} {
    puts "bad_copy: no loaded SRAM output in $::env(SRAM_GOOD_DB)"
    exit 1
}

# The old net keeps every load and is driven by the inverter, which is
# placed on the first load so that the wire estimate stays short.
set old_net [$output getNet]
set load ""
foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        break
    }
}
set new_net  [odb::dbNet_create $block sram_margin_inverter_in]
set master   [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2]
set inverter [odb::dbInst_create $block $master sram_margin_inverter]
$output disconnect
$output connect $new_net
[$inverter findITerm A] connect $new_net
[$inverter findITerm Y] connect $old_net
$inverter setLocation {*}[$load getLocation]
$inverter setPlacementStatus PLACED

set macro [[$output getInst] getName]
puts "Inverter after $macro/[[$output getMTerm] getName], placed on [$load getName]"
write_db $::env(SRAM_BAD_DB)
