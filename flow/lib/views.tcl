# ============================================================================
# views.tcl : Liberty timing view and LEF abstract of the block
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One corner a session. With both loaded, the fast view would get the slow
# corner's clock-to-output and hide hold misses at the chip level.
set corner   $::env(VIEW_CORNER)
set lib_name [dict get $corner_libs $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$lib_name.lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set final_dir $build_dir/final
read_db $final_dir/$design.odb

set ::clock_tree_built 1
read_constraints
read_spef $final_dir/$design.spef

# The driving cells of the constraints would be counted into every arc of
# the view, where the chip's own drivers are timed again
set_drive 0 [all_inputs]

write_timing_model -library_name ${design}_$lib_name $final_dir/${design}_$lib_name.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq [lindex [dict keys $corner_libs] 0]} {
    write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
}
