# =============================================================================
# eco.tcl    Timing repair on the routed database
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage_scenes 5_route
set_parasitics_model
set ::clock_tree_built 1
read_modes
set_dont_use $dont_use_cells
unset_dont_use $hold_buffer_cells
pad_dense_cells

set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

tool_extract_for_timing $rules
report_scene_timing 5_eco_before

# -----------------------------------------------------------------------------
# Failing endpoints
# -----------------------------------------------------------------------------

set failing 0
foreach scene $scenes {
    foreach delay {max min} {
        incr failing [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
    }
}
puts "ECO              $failing failing endpoints over all scenes"

# -----------------------------------------------------------------------------
# Repair and incremental routing
# -----------------------------------------------------------------------------

# Only cells that repair adds, resizes or moves have their wiring destroyed
# and routed again; every other wire stays as routed.
proc placements {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

if {$failing > 0} {
    remove_fillers
    set before [placements]
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -skip_buffer_removal
    repair_timing -hold -hold_margin 0 -max_buffer_percent $max_hold_percent
    detailed_placement

    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched $net 1
            }
        }
    }
    foreach net [dict keys $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO              $changed cells added, resized or moved, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

    filler_placement $filler_cells
    global_connect
    check_placement -verbose
} else {
    puts "ECO              nothing to repair"
}

# The router also takes up violations that routing left.
lassign $detail_layers bottom_layer top_layer
tool_check_routing $report_dir/5_eco_drc_check.rpt
set violations [drc_count $report_dir/5_eco_drc_check.rpt]
for {set call 1} {($failing > 0 || $violations > 0) && $call <= $detail_route_calls} {incr call} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/5_eco_drc.rpt
    tool_check_routing $report_dir/5_eco_drc_check.rpt
    set violations [drc_count $report_dir/5_eco_drc_check.rpt]
    puts "Detailed route   call $call, $violations violations"
    if {$violations == 0} {
        break
    }
}
puts "Routing          $violations violations after the ECO"
save_stage 5_eco

tool_extract_for_timing $rules
report_scene_timing 5_eco
