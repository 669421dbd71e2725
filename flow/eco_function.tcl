# =============================================================================
# eco_function.tcl    Functional ECO on the routed release 1.2 database
# =============================================================================

# Reads the final database of the base layout and the patch that
# scripts/eco_patch.py found, adds and rewires its gates, places each new
# gate on free fill sites near its pins, routes the nets that it touched,
# and times the changed paths before and after. No other cell moves, no
# other net is routed again on purpose, and nothing else is repaired.
# Writes 5_eco of the ECO layout, from which final.tcl makes its views.

source [file join [file dirname [info script]] settings.tcl]

set eco_setup_aim   15.0   ;# ps of setup slack at a patched endpoint
set eco_leftover_um 10.0   ;# um of distance that a run with fill left over costs

# Two steps, since extraction drops the router's patches from the database
# that it reads: ECO_STEP=route edits, places and routes, saves 5_eco_routed,
# then times the change on extracted parasitics and writes the threshold
# swaps that it needs; ECO_STEP=repair puts the swaps into the saved
# database, saves 5_eco and times it again.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step ni {route repair}} {
    error "ECO: ECO_STEP must be route or repair"
}
foreach name {ECO_BASE_DB ECO_BASE_SPEF ECO_PATCH} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "ECO: $name is not set or its file is missing"
    }
}
source $::env(ECO_PATCH)
foreach name {eco_endpoints eco_added eco_moves eco_removed} {
    if {![info exists $name]} {
        error "ECO: the patch $::env(ECO_PATCH) sets no $name"
    }
}

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db [expr {$step eq "route" ? $::env(ECO_BASE_DB) : "$build_dir/5_eco_routed.odb"}]
foreach scene $scenes {
    read_sdc -mode $scene [scene_sdc $scene]
    define_scene $scene -mode $scene -liberty [scene_libs $scene]
}
set_parasitics_model
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Changed paths
# -----------------------------------------------------------------------------

# Worst setup and hold into each patched endpoint in every scene.
proc changed_path_lines {label} {
    set lines {}
    foreach end $::eco_endpoints {
        set pin [get_pins $end]
        if {[llength $pin] != 1} {
            error "ECO: endpoint $end not found"
        }
        foreach scene $::scenes {
            set figures {}
            foreach delay {max min} {
                set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
                if {[llength $paths] == 0} {
                    error "ECO: $end is not timed ($delay) in $scene"
                }
                set path [lindex $paths 0]
                lappend figures [get_property $path slack] [get_property $path arrival] \
                    [get_full_name [get_property $path startpoint]]
            }
            lassign $figures setup setup_arrival setup_from hold hold_arrival hold_from
            lappend lines [format "%-7s %-44s %-9s setup %7.1f ps (arrival %6.1f, from %s)  hold %7.1f ps (arrival %6.1f, from %s)" \
                $label $end $scene $setup $setup_arrival $setup_from $hold $hold_arrival $hold_from]
        }
    }
    return $lines
}

if {$step eq "route"} {
    read_spef $::env(ECO_BASE_SPEF)
    set ::clock_tree_built 1
    read_modes
    report_scene_timing 5_eco_base
    set before_lines [changed_path_lines before]
    set channel [open $report_dir/5_eco_base_changed.txt w]
    foreach line $before_lines {
        puts "Changed path     $line"
        puts $channel $line
    }
    close $channel

    # -----------------------------------------------------------------------------
    # Patch against the database
    # -----------------------------------------------------------------------------

    # Every net and pin that the patch names is looked up in the layout; a
    # patch written for another netlist stops here.
    proc find_net {name} {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "ECO: net $name of the patch is not in the layout"
        }
        return $net
    }

    proc find_iterm {inst_name pin} {
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            error "ECO: instance $inst_name of the patch is not in the layout"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: $inst_name has no pin $pin"
        }
        return $iterm
    }

    set new_nets [dict create]
    foreach entry $eco_added {
        lassign $entry name master pins output_pin output_net origin
        if {[$block findInst $name] ne "NULL" || [$block findNet $output_net] ne "NULL"} {
            error "ECO: $name or $output_net is already in the layout"
        }
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
            error "ECO: no cell $master"
        }
        dict set new_nets $output_net 1
        foreach {pin net} $pins {
            if {![dict exists $new_nets $net]} {
                find_net $net
            }
        }
    }
    foreach entry $eco_moves {
        lassign $entry end inst_name pin old_net new_net
        set iterm [find_iterm $inst_name $pin]
        if {[[$iterm getNet] getName] ne $old_net} {
            error "ECO: $inst_name/$pin is on [[$iterm getNet] getName], not on $old_net as the patch says"
        }
    }
    foreach name $eco_removed {
        if {[$block findInst $name] eq "NULL"} {
            error "ECO: instance $name to remove is not in the layout"
        }
    }

    # -----------------------------------------------------------------------------
    # Free sites
    # -----------------------------------------------------------------------------

    # Fill and decap cells by row, each as {x width instance}, sorted by x.
    proc fill_rows {} {
        set rows [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
        }
        foreach y [dict keys $rows] {
            dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
        }
        return $rows
    }

    # The run of fill nearest (x, y) that is at least width wide, of the same
    # threshold as the cell, between cells of that threshold. Returns
    # {x y orient fills covered}.
    proc free_run {rows x y width vt} {
        set best {}
        set best_cost {}
        foreach row_y [dict keys $rows] {
            set dy [expr {abs($row_y - $y)}]
            if {$best_cost ne "" && $dy >= $best_cost} {
                continue
            }
            set fills [dict get $rows $row_y]
            set count [llength $fills]
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $fills $i] start
                set covered 0
                set run {}
                set end $start
                for {set j $i} {$j < $count && $covered < $width} {incr j} {
                    lassign [lindex $fills $j] fx fw inst
                    if {$fx != $end || ![string match *_$vt [[$inst getMaster] getName]]} {
                        break
                    }
                    lappend run $inst
                    incr covered $fw
                    set end [expr {$fx + $fw}]
                }
                if {$covered < $width} {
                    continue
                }
                set cost [expr {abs($start + $width / 2 - $x) + $dy}]
            if {$covered > $width} {
                set cost [expr {$cost + int($::eco_leftover_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
            }
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $start $row_y [[lindex $run 0] getOrient] $run $covered]
                }
            }
        }
        if {$best eq ""} {
            error "ECO: no free run of $width dbu of $vt fill"
        }
        return $best
    }

    # Mean position of the pins that a new gate joins.
    proc pin_centre {nets} {
        set sx 0
        set sy 0
        set n 0
        foreach net $nets {
            foreach iterm [$net getITerms] {
                lassign [[$iterm getInst] getLocation] x y
                incr sx $x
                incr sy $y
                incr n
            }
        }
        if {$n == 0} {
            error "ECO: the nets [lmap net $nets {$net getName}] join no pins"
        }
        return [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }

    # -----------------------------------------------------------------------------
    # Edits
    # -----------------------------------------------------------------------------

    proc placements {} {
        set places [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
        return $places
    }
    set before [placements]

    global_route -start_incremental

    set touched [dict create]
    set added_cells {}
    set removed_cells {}

    foreach entry $eco_added {
        lassign $entry name master pins output_pin output_net origin
        set net [odb::dbNet_create $block $output_net]
        $net setSigType SIGNAL
    }
    foreach entry $eco_added {
        lassign $entry name master pins output_pin output_net origin
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        foreach {pin net_name} $pins {
            set net [find_net $net_name]
            [$inst findITerm $pin] connect $net
            dict set touched $net_name 1
        }
        [$inst findITerm $output_pin] connect [find_net $output_net]
        dict set touched $output_net 1
        lappend added_cells $name
        puts "ECO add          $name $master for $origin"
    }
    foreach entry $eco_moves {
        lassign $entry end inst_name pin old_net new_net
        set iterm [find_iterm $inst_name $pin]
        $iterm disconnect
        $iterm connect [find_net $new_net]
        dict set touched $old_net 1
        dict set touched $new_net 1
        puts "ECO move         $inst_name/$pin from $old_net to $new_net"
    }
    foreach name $eco_removed {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
        odb::dbInst_destroy $inst
        lappend removed_cells $name
        puts "ECO remove       $name"
    }

    # Each new gate on the fill nearest its pins; the fill that it covers goes,
    # and fill of the same threshold takes up the rest of the run.
    set rows [fill_rows]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach entry $eco_added {
        lassign $entry name master pins output_pin output_net origin
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set vt [lindex [split $master _] end]
        set nets [lmap {pin net_name} $pins {find_net $net_name}]
        lappend nets [find_net $output_net]
        lassign [pin_centre $nets] cx cy
        lassign [free_run $rows $cx $cy $width $vt] x y orient run covered
        foreach fill $run {
            lappend removed_cells [$fill getName]
            odb::dbInst_destroy $fill
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set gap_x [expr {$x + $width}]
        set gap [expr {$covered - $width}]
        set index 0
        while {$gap > 0} {
            set master ""
            foreach fill_name $filler_cells {
                set candidate [[ord::get_db] findMaster $fill_name]
                if {[string match *_$vt $fill_name] && [$candidate getWidth] <= $gap
                    && ($master eq "" || [$candidate getWidth] > [$master getWidth])} {
                    set master $candidate
                }
            }
            if {$master eq ""} {
                error "ECO: no fill cell fits $gap dbu beside $name"
            }
            set fill [odb::dbInst_create $block $master ${name}_fill_$index]
            $fill setOrient $orient
            $fill setLocation $gap_x $y
            $fill setPlacementStatus PLACED
            lappend added_cells [$fill getName]
            incr gap_x [$master getWidth]
            incr gap -[$master getWidth]
            incr index
        }
        set rows [fill_rows]
        puts [format "ECO place        %s at (%.3f, %.3f) %s, %.1f um from the mean of its pins, on %d fill cells" \
            $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient \
            [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}] [llength $run]]
    }
    global_connect
    check_placement -verbose

    # No cell of the base moves or changes.
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
            puts "ECO moved        $name"
            incr moved
        }
    }
    if {$moved > 0} {
        error "ECO: $moved cells of the base moved or changed"
    }

    # -----------------------------------------------------------------------------
    # Routing of the touched nets
    # -----------------------------------------------------------------------------

    foreach name [dict keys $touched] {
        set wire [[find_net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO              [llength $added_cells] cells added, [llength $removed_cells] removed, 0 moved,\
        [dict size $touched] nets to route: [lsort [dict keys $touched]]"
    global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

    lassign $detail_layers bottom_layer top_layer
    for {set call 1} {$call <= $detail_route_calls} {incr call} {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $report_dir/5_eco_drc.rpt
        tool_check_routing $report_dir/5_eco_drc_check.rpt
        set violations [drc_count $report_dir/5_eco_drc_check.rpt]
        puts "Detailed route   call $call, $violations violations"
        if {$violations == 0} {
            break
        }
    }
    set antennas [check_antennas -report_file $report_dir/5_eco_antenna.rpt]
    set faults   [tool_check_wiring]
    puts "Routing          $violations violations, $antennas antenna nets, $faults wiring faults"
    if {$violations > 0 || $antennas > 0 || $faults > 0} {
        error "ECO: routing left $violations violations, $antennas antenna nets and $faults wiring faults"
    }
    save_stage 5_eco_routed
}

# -----------------------------------------------------------------------------
# Threshold swaps
# -----------------------------------------------------------------------------

proc barred {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Worst setup slack into a patched endpoint over the scenes.
proc endpoint_setup {end} {
    set worst {}
    foreach scene $::scenes {
        set path [lindex [find_timing_paths -to [get_pins $end] -path_delay max -scenes $scene] 0]
        if {$path eq ""} {
            error "ECO: $end is not timed in $scene"
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Where a patched endpoint misses setup by more than its aim, the LVT cell
# of the largest stage delay on its worst path becomes its SLVT twin, one
# at a time. The twins share the footprint and pins, so placement and
# wiring stay as they are. Returns {instance from to} for each swap.
proc threshold_swaps {aim} {
    set swaps {}
    foreach end $::eco_endpoints {
        for {set round 0} {$round < 40} {incr round} {
            set path [endpoint_setup $end]
            if {[get_property $path slack] >= $aim} {
                break
            }
            set best {}
            set best_delay 0.0
            set previous {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    set inst [get_cells -of_objects $pin]
                    set master [get_name [get_lib_cells -of_objects $inst]]
                    set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
                    set delay [expr {$arrival - $previous}]
                    if {[string match *_ASAP7_75t_L $master] && [llength [get_lib_cells -quiet */$twin]] > 0
                        && ![barred $twin] && ![get_property [get_lib_cells -of_objects $inst] is_sequential]
                        && $delay > $best_delay} {
                        set best [list $inst $master $twin]
                        set best_delay $delay
                    }
                }
                set previous $arrival
            }
            if {$best eq ""} {
                break
            }
            lassign $best inst master twin
            replace_cell $inst [lindex [get_lib_cells */$twin] 0]
            lappend swaps [list [get_full_name $inst] $master $twin]
            puts [format "ECO swap         %s %s -> %s, stage %.1f ps, slack was %.1f ps" \
                [get_full_name $inst] $master $twin $best_delay [get_property $path slack]]
        }
    }
    return $swaps
}

set swap_file $build_dir/5_eco_swaps.txt
if {$step eq "repair"} {
    set channel [open $swap_file]
    set swaps [read $channel]
    close $channel
    foreach swap $swaps {
        lassign $swap name master twin
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            error "ECO: swap $swap does not fit the routed database"
        }
        $inst swapMaster [[ord::get_db] findMaster $twin]
        puts "ECO swap         $name $master -> $twin"
    }
    global_connect
    save_stage 5_eco
}

# -----------------------------------------------------------------------------
# Timing after the change
# -----------------------------------------------------------------------------

tool_extract_for_timing $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_modes
if {$step eq "route"} {
    report_scene_timing 5_eco_routed
    set swaps [threshold_swaps $eco_setup_aim]
    set channel [open $swap_file w]
    foreach swap $swaps {
        puts $channel [list $swap]
    }
    close $channel
    puts "ECO              [llength $swaps] threshold swaps written to $swap_file"
    exit
}

report_scene_timing 5_eco
set after_lines [changed_path_lines after]
foreach line $after_lines {
    puts "Changed path     $line"
}
set channel [open $report_dir/5_eco_changed_paths.txt w]
set channel_in [open $report_dir/5_eco_base_changed.txt]
set before_lines [split [string trim [read $channel_in]] \n]
close $channel_in
foreach line [concat $before_lines $after_lines] {
    puts $channel $line
}
close $channel

# The patched endpoints must meet timing in every scene, and the layout
# must hold no slew, capacitance or fanout violation and no failing
# endpoint, as the base held none. Anything failing stops the stage.
set failing {}
foreach scene $scenes {
    foreach delay {max min} {
        set count [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
        if {$count > 0} {
            lappend failing "$count $delay endpoints in $scene"
        }
    }
}
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
if {$limits ne {0 0 0}} {
    lappend failing "slew, capacitance and fanout violations $limits"
}
if {[llength $failing] > 0} {
    error "ECO: the layout fails: $failing"
}
puts "ECO              every scene meets timing, the changed paths with them"
