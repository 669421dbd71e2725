# =============================================================================
# eco.tcl    Timing repair on the routed database
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage_scenes 5_route
set_parasitics_model
set_dont_use $dont_use_cells
pad_dense_cells

set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

tool_extract_for_timing $rules
set ::clock_tree_built 1
read_modes
report_scene_timing 5_eco_before

# -----------------------------------------------------------------------------
# Violators
# -----------------------------------------------------------------------------

# Failing setup and hold endpoints, and the drivers of nets over the slew,
# capacitance or fanout limit, all read from the extracted timing.
proc failing_endpoints {{delays {max min}} {slack 0}} {
    set count 0
    foreach scene $::scenes {
        foreach delay $delays {
            incr count [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max $slack \
                -group_path_count 1000000 -endpoint_path_count 1]]
        }
    }
    return $count
}

# The violating pins are read from the report, and their number must equal
# the timer's own count, or the stage stops: a report in another form
# would otherwise read as no violations.
proc electrical_drivers {} {
    set drivers [dict create]
    foreach {check counter} {
        -max_slew        sta::max_slew_violation_count
        -max_capacitance sta::max_capacitance_violation_count
        -max_fanout      sta::max_fanout_violation_count
    } {
        with_output_to_variable text {
            report_check_types $check -violators
        }
        set names [lmap {line name} [regexp -all -inline -line \
            {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $text] {set name}]
        set count [$counter]
        if {[llength $names] != $count} {
            error "report_check_types $check lists [llength $names] violating pins, the timer counts $count"
        }
        foreach name $names {
            set pin [get_pins -quiet $name]
            set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports $name]]}]
            if {[llength $net] == 0} {
                error "no net found for the violating pin $name"
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
    }
    return [dict keys $drivers]
}

# Hold counts as failing under the margin here, on extracted parasitics.
set setup_failing [failing_endpoints max]
set hold_failing  [failing_endpoints min $hold_margin]
set drivers [electrical_drivers]
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "ECO              $setup_failing failing setup and $hold_failing failing hold endpoints over all scenes, [llength $drivers] drivers of nets over the slew, capacitance or fanout limit"

# Next larger cell of the same function that the flow may use. A delay
# cell that drives a net is replaced by a buffer.
proc barred {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc larger_cell {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    set name     [get_name $lib_cell]
    if {![regexp {^([A-Z]+[0-9]*?)(x|xp)[0-9p]+[a-z]*(_ASAP7_75t_.*)$} $name -> stem size suffix]} {
        return ""
    }
    if {$stem in {HB1 HB2 HB3 HB4}} {
        set stem BUF
    }
    set area [get_property $lib_cell area]
    set best ""
    foreach candidate [get_lib_cells */${stem}x*$suffix] {
        set candidate_name [get_name $candidate]
        set candidate_area [get_property $candidate area]
        if {[barred $candidate_name] || $candidate_area <= $area
            || ![sta::equiv_cells $lib_cell $candidate]} {
            continue
        }
        if {$best eq "" || $candidate_area < [get_property $best area]} {
            set best $candidate
        }
    }
    return $best
}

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

set before [placements]
set repair [expr {$setup_failing > 0 || $hold_failing > 0 || [llength $drivers] > 0}]
if {$repair} {
    remove_fillers
    global_route -start_incremental

    # Resize first: each driver of a violating net one size up, for up to
    # three rounds, then buffers where resizing did not serve. Cells kept
    # untouched, the SRAM clock drivers among them, stay as they are.
    for {set round 1} {$round <= 3 && [llength $drivers] > 0} {incr round} {
        set resized 0
        foreach name $drivers {
            if {[[$block findInst $name] isDoNotTouch]} {
                continue
            }
            set larger [larger_cell [get_cells $name]]
            if {$larger ne ""} {
                set from [get_name [get_lib_cells -of_objects [get_cells $name]]]
                replace_cell [get_cells $name] $larger
                puts "ECO              resize $name $from -> [get_name $larger]"
                incr resized
            }
        }
        estimate_parasitics -global_routing
        set drivers [electrical_drivers]
        puts "ECO              resize round $round: $resized cells resized, [llength $drivers] drivers still over a limit"
        if {$resized == 0} {
            break
        }
    }
    # Timing repair runs only for the checks that fail, because a run with
    # nothing failing still resizes cells on paths that meet, which on a
    # routed database only adds nets to route again.
    repair_design
    if {$setup_failing > 0} {
        repair_timing -setup -setup_margin 0 -skip_buffer_removal
    }
    if {$hold_failing > 0} {
        repair_hold $hold_margin
    }

    # Slew, capacitance and fanout after the last timing repair
    repair_design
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
for {set call 1} {($repair || $violations > 0) && $call <= $detail_route_calls} {incr call} {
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
read_modes
report_scene_timing 5_eco

# Nothing after this stage repairs timing, limits or routing.
set setup_failing [failing_endpoints max]
set hold_failing  [failing_endpoints min]
set drivers [electrical_drivers]
puts "ECO              after repair: $setup_failing setup and $hold_failing hold endpoints failing,\
    [llength $drivers] drivers of nets over a limit, $violations router violations"
if {$setup_failing > 0 || $hold_failing > 0 || [llength $drivers] > 0 || $violations > 0} {
    error "the ECO left $setup_failing failing setup endpoints, $hold_failing failing hold endpoints,\
        [llength $drivers] drivers over the slew, capacitance or fanout limit and $violations router violations"
}
