# ============================================================================
# views_liberty_faults.tcl    FF timing model spoiled by the SS libraries
# ============================================================================

source flow/settings.tcl
set_thread_count 4

set views_dir $::env(VIEWS_DIR)

# SS libraries after the FF ones
# The timer takes a cell's delays from the last library that holds it, so
# the FF model carries SS arcs.
foreach lib [concat $fast_libs $slow_libs] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $views_dir/rdo_top_ff.spef
read_sdc $views_dir/rdo_top_func_model.sdc

write_timing_model -library_name rdo_top_ff -cell_name $design_top $::env(FAULT_MODEL)
