# ============================================================================
# pdn.tcl : taps, supply connections and the power grid
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 2_2_scan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut around each macro and its halo
tapcell \
    -tapcell_master $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The band blockages on the strap layer cut the straps, and pdngen keeps them
# off the macros
set_voltage_domain -name Core -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer \
    -width   $strap_width \
    -pitch   $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
    -offset  [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers [list met1 $strap_layer]
pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The chip's met5 drops onto every strap, so every strap piece is a pin
set pin_layer [$tech findLayer $strap_layer]
foreach name [list $power_net $ground_net] {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $pin_layer} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $pin_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $bpin setPlacementStatus FIRM
            }
        }
    }
}

# ----------------------------------------------------------------------------
# SRAM ring joins
# ----------------------------------------------------------------------------

# Each SRAM ring's vertical sides get a strap carried into the rows and
# joined to the rails (flow/lib/ring_joins.tcl)
source [file join [file dirname [info script]] supply_vias.tcl]
source [file join [file dirname [info script]] ring_joins.tcl]
join_macro_rings 0

# ----------------------------------------------------------------------------
# Grid check
# ----------------------------------------------------------------------------

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_stage 2_floorplan
