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
proc failing_endpoints {{delays {max min}}} {
    set count 0
    foreach scene $::scenes {
        foreach delay $delays {
            incr count [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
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

set setup_failing [failing_endpoints max]
set hold_failing  [failing_endpoints min]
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
# SRAM clock trim
# -----------------------------------------------------------------------------

# The clock-tree stage chose the taps on global routes, whose leads came
# within about 5 ps of the routed layout's. Where the routed layout puts an
# SRAM outside the window, every pair of buffer sizes for its feeder and
# driver is timed on the extracted parasitics. The pair kept gives a lead
# nearest 4 ps over the least at FF, at least 1 ps inside the window at FF
# and 4 ps at SS, so that the skew across flops and SRAM pins stays clear
# of its 70 ps. The sizes are put in place with the repairs below.
set trim_buffers [lmap cell [get_lib_cells BUF*_ASAP7_75t_L] {
    expr {[barred [get_name $cell]] || [get_name $cell] eq $clock_root_buffer ? [continue] : [get_name $cell]}
}]
set trim_guard {1.0 4.0}   ;# ps at FF and SS
set trim_aim   [expr {$sram_lead_ff_min + 4.0}]   ;# ps at FF

proc trim_miss {lead_ff ahead} {
    lassign $::trim_guard guard_ff guard_ss
    set short [expr {$::sram_lead_ff_min + $guard_ff - $lead_ff}]
    set over  [expr {$ahead - ($::sram_skew_ss_max - $guard_ss)}]
    set miss  [expr {abs($lead_ff - $::trim_aim)}]
    if {$short > 0 || $over > 0} {
        set miss [expr {100.0 + max($short, 0.0) + max($over, 0.0)}]
    }
    return $miss
}

# SRAMs outside the window, as {clock pin, earliest port register at FF}
proc srams_outside {latest} {
    set outside {}
    foreach clock_pin [sram_clock_pins] {
        set earliest_ff [tcl::mathfunc::min {*}[lmap pin [sram_port_registers $clock_pin] {late_arrival_of $pin clk ff}]]
        set lead_ff [expr {$earliest_ff - [late_arrival_of $clock_pin clk ff]}]
        set ahead   [expr {$latest - [late_arrival_of $clock_pin clk ss]}]
        if {$lead_ff < $::sram_lead_ff_min || $ahead > $::sram_skew_ss_max} {
            lappend outside [list $clock_pin $earliest_ff $lead_ff $ahead]
        }
    }
    return $outside
}

# A new size on one SRAM's buffers can move another SRAM on the same tap,
# so the trim is repeated until every SRAM lies inside, for up to three
# rounds. Returns the buffers whose size changed.
proc sram_trims {} {
    set trimmed [dict create]
    set latest [latest_flop_arrival]
    for {set round 1} {$round <= 3} {incr round} {
        set outside [srams_outside $latest]
        puts "SRAM trim        round $round: [llength $outside] SRAMs outside the window"
        if {[llength $outside] == 0} {
            break
        }
        foreach entry $outside {
            lassign $entry clock_pin earliest_ff lead_ff ahead
            set sram    [get_full_name [get_cells -of_objects $clock_pin]]
            set prefix  "[string map {. _ [ _ ] _} $sram]_clock"
            set feeder  [get_cells ${prefix}_feeder]
            set driver  [get_cells ${prefix}_driver]
            set masters [list [get_name [get_lib_cells -of_objects $feeder]] [get_name [get_lib_cells -of_objects $driver]]]
            unset_dont_touch [list $feeder $driver]
            set best [list [trim_miss $lead_ff $ahead] {*}$masters $lead_ff $ahead]
            foreach feeder_master $::trim_buffers {
                replace_cell $feeder $feeder_master
                foreach driver_master $::trim_buffers {
                    replace_cell $driver $driver_master
                    set trial_ff [expr {$earliest_ff - [late_arrival_of $clock_pin clk ff]}]
                    set trial_ahead [expr {$latest - [late_arrival_of $clock_pin clk ss]}]
                    set miss [trim_miss $trial_ff $trial_ahead]
                    if {$miss < [lindex $best 0]} {
                        set best [list $miss $feeder_master $driver_master $trial_ff $trial_ahead]
                    }
                }
            }
            lassign $best miss feeder_master driver_master trial_ff trial_ahead
            replace_cell $feeder $feeder_master
            replace_cell $driver $driver_master
            set_dont_touch [list $feeder $driver]
            puts [format "SRAM trim        %-38s lead %5.1f ps at FF, %5.1f ps ahead at SS; %s and %s give %5.1f and %5.1f ps" \
                $sram $lead_ff $ahead $feeder_master $driver_master $trial_ff $trial_ahead]
            if {$feeder_master ne [lindex $masters 0]} {
                dict set trimmed [get_full_name $feeder] 1
            }
            if {$driver_master ne [lindex $masters 1]} {
                dict set trimmed [get_full_name $driver] 1
            }
        }
    }
    puts "SRAM trim        [dict size $trimmed] clock buffers of the SRAMs resized"
    return [dict keys $trimmed]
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

set before  [placements]
set outside [llength [srams_outside [latest_flop_arrival]]]
set repair  [expr {$setup_failing > 0 || $hold_failing > 0 || [llength $drivers] > 0 || $outside > 0}]
if {$repair} {
    remove_fillers
    global_route -start_incremental

    if {$outside > 0} {
        sram_trims
        set setup_failing [failing_endpoints max]
        set hold_failing  [failing_endpoints min]
        set drivers [electrical_drivers]
        puts "ECO              after the trim: $setup_failing failing setup and $hold_failing failing hold endpoints, [llength $drivers] drivers over a limit"
    }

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
        repair_hold 0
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
