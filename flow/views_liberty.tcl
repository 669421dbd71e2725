# =============================================================================
# views_liberty.tcl    Timing model of the final layout at one corner
# =============================================================================

# Each corner gets a session of its own with only that corner's libraries,
# because with both loaded the fast model took the slow clock-to-output.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

set views_dir $build_dir/views
set corner    $::env(CORNER)
set libraries [dict get [dict create ss $slow_libs ff $fast_libs] $corner]

foreach lib $libraries {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $views_dir/rdo_top_$corner.spef
read_sdc $views_dir/rdo_top_func_model.sdc

write_timing_model -library_name rdo_top_$corner -cell_name $design_top $views_dir/rdo_top_$corner.lib
