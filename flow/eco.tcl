# =============================================================================
# eco.tcl    Timing repair on the routed database
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage_scenes 5_route
set_parasitics_model
estimate_as_extracted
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
# Repair rounds
# -----------------------------------------------------------------------------

# Hold ends under their margin: every end under hold_margin, and SRAM
# inputs under the SRAM aim.
proc hold_ends_under {} {
    set ends [dict create]
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::hold_margin \
                -group_path_count 1000000 -endpoint_path_count 1] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
    }
    set sram_inputs {}
    foreach clock_pin [sram_clock_pins] {
        lappend sram_inputs {*}[get_pins -of_objects [get_cells -of_objects $clock_pin] \
            -filter "direction == input && name != clk"]
    }
    set aim [expr {$::hold_margin + $::sram_hold_margin}]
    foreach scene $::scenes {
        foreach path [find_timing_paths -to $sram_inputs -path_delay min -scenes $scene -slack_max $aim \
                -group_path_count 1000000 -endpoint_path_count 1] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
    }
    return [dict size $ends]
}

# Cells as placed, by name
proc placements {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# Registers behind a clock gate that capture from a register outside that
# gate read more hold on the flow's extraction than on sign-off's. Among
# the register inputs within 12 ps of failing at FF in run r21, the flow
# read up to 7.7 ps more at the u_arbiter registers that capture across
# the copy gate from u_cand_ingest and u_scheduler (cu_ registers 7.7 ps,
# copy_ registers 4.3 ps), and at most 3.7 ps at the others; sign-off read
# +0.6 ps at u_arbiter.cu_skips[4], under the goal of +2.0 ps. The hold
# correlation of that layout derives 10.0 ps for register inputs (worst
# optimism 7.7 ps plus the 2.0 ps guard, rounded up), so such ends are
# repaired to 10.0 ps, the rest of that margin over hold_margin given as
# extra hold uncertainty on their clock pins. The capture pins are found
# once, on the routed layout, among the ends within that margin at FF.
set cross_gate_margin 10.0   ;# ps

proc clock_gate_of {clock_pin} {
    set pin $clock_pin
    while {1} {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $drivers]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return ""
        }
        set pin $inputs
    }
}

proc cross_gate_clock_pins {} {
    set pins [dict create]
    foreach scene {func_ff shift_ff} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::cross_gate_margin \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            set end   [get_property $path endpoint]
            if {[get_property $start is_port] || [get_property $end is_port]} {
                continue
            }
            set capture [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"]
            set launch  [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"]
            if {[llength $capture] != 1 || [llength $launch] != 1 || [is_sram [get_cells -of_objects $end]]} {
                continue
            }
            set gate [clock_gate_of $capture]
            if {$gate ne "" && $gate ne [clock_gate_of $launch]} {
                dict set pins [get_full_name $capture] 1
            }
        }
    }
    if {[dict size $pins] == 0} {
        return {}
    }
    return [get_pins [dict keys $pins]]
}

proc set_cross_gate_margin {pins} {
    if {[llength $pins] == 0} {
        return
    }
    set uncertainty [expr {$::clock_hold_uncertainty + $::cross_gate_margin - $::hold_margin}]
    foreach scene $::scenes {
        set_mode $scene
        set_clock_uncertainty -hold $uncertainty $pins
    }
}

set cross_gate_pins [cross_gate_clock_pins]
puts [format "ECO              %d registers behind a clock gate capture from outside it within %.1f ps at FF,\
    repaired to that margin" [llength $cross_gate_pins] $cross_gate_margin]

lassign $detail_layers bottom_layer top_layer
tool_check_routing $report_dir/5_eco_drc_check.rpt
set violations [drc_count $report_dir/5_eco_drc_check.rpt]

# Each round repairs what the extracted layout misses, routes the changed
# nets again and extracts anew. Later rounds aim a little past the margin,
# since the new wires of a round shift the ends that it parked there.
for {set round 1} {1} {incr round} {
    set_cross_gate_margin $cross_gate_pins
    set setup_failing [failing_endpoints max]
    set hold_failing  [hold_ends_under]
    set drivers [electrical_drivers]
    puts "ECO              round $round: $setup_failing setup endpoints failing, $hold_failing hold ends under\
        their margin, [llength $drivers] drivers of nets over a limit, $violations router violations"
    set repair [expr {$setup_failing > 0 || $hold_failing > 0 || [llength $drivers] > 0}]
    if {!$repair && $violations == 0} {
        break
    }
    if {$round > $eco_rounds} {
        error "after $eco_rounds ECO rounds: $setup_failing failing setup endpoints, $hold_failing hold ends\
            under their margin, [llength $drivers] drivers over the slew, capacitance or fanout limit and\
            $violations router violations"
    }

    if {$repair} {
        set before [placements]
        remove_fillers
        global_route -start_incremental

        # Each driver of a violating net goes one size up, for up to three
        # rounds, before buffering. Cells kept untouched stay as they are.
        for {set pass 1} {$pass <= 3 && [llength $drivers] > 0} {incr pass} {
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
            puts "ECO              resize pass $pass: $resized cells resized, [llength $drivers] drivers still over a limit"
            if {$resized == 0} {
                break
            }
        }

        # Repair runs only for the checks that fail, because a run with
        # nothing failing still resizes cells on paths that meet.
        repair_design
        if {$setup_failing > 0} {
            repair_timing -setup -setup_margin 0 -skip_buffer_removal
        }
        if {$hold_failing > 0} {
            repair_hold [expr {$hold_margin + ($round - 1) * $eco_round_guard}]
        }
        repair_design

        # Cells that repair did not add or resize are locked while the new
        # ones are legalized, so that no other cell moves.
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
                [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }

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
        puts "ECO              round $round: $changed cells added or resized, [dict size $touched] nets routed again"
        global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

        filler_placement $filler_cells
        global_connect
        check_placement -verbose
    }

    for {set call 1} {$call <= $detail_route_calls} {incr call} {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $report_dir/5_eco_drc.rpt
        tool_check_routing $report_dir/5_eco_drc_check.rpt
        set violations [drc_count $report_dir/5_eco_drc_check.rpt]
        puts "Detailed route   round $round, call $call, $violations violations"
        if {$violations == 0} {
            break
        }
    }

    # The database is written before extraction, which drops the router's
    # patches.
    save_stage 5_eco
    tool_extract_for_timing $rules
    read_modes
}
if {$round == 1} {
    save_stage 5_eco
}
read_modes
report_scene_timing 5_eco
puts "ECO              closed after [expr {$round - 1}] rounds with nothing left to repair"
