# ============================================================================
# hold_correlation.tcl    Flow hold slack against sign-off's, by endpoint class
# ============================================================================

source flow/settings.tcl
set_thread_count 4

set slack_window     30.0   ;# ps, sign-off's hold slack of the endpoints that set a margin
set hold_target      2.0    ;# ps, sign-off hold that the release asks
set sram_hold_target 10.0   ;# ps, SRAM input hold that the SRAM check asks
set margin_step      0.5    ;# ps
set unmatched_share  0.1    ;# percent of sign-off's hold endpoints
set eco_net_share    2.0    ;# percent of the routed database's nets
set modes            {func shift}
set classes          {"D from registers" "D from ports" "scan SI" "SRAM input"}
set extra_classes    {"clock gate" "output port"}

set faults {}
set report ""
proc emit {{line ""}} {
    puts $line
    if {$::report ne ""} {
        puts $::report $line
    }
}

proc verdict_exit {} {
    foreach fault $::faults {
        emit "FAIL  $fault"
    }
    set verdict [expr {[llength $::faults] > 0 ? "FAIL" : "PASS"}]
    emit "hold correlation: $verdict"
    if {$::report ne ""} {
        close $::report
    }
    exit [expr {$verdict eq "FAIL"}]
}

proc fail {fault} {
    lappend ::faults $fault
    verdict_exit
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The final stage compares the flow's extraction of the final layout at FF
# and SS. The global stage routes the clock-tree database as the routing
# stage does and compares its global routes at FF, on the endpoints whose
# path the final layout keeps. The route stage routes the routed database's
# netlist afresh in the same way and compares at FF every endpoint whose
# path the ECO stage left alone. The final stage writes that layout's paths
# to CORRELATION_PATHS, and, when CORRELATION_LAYOUT is set, its nets and
# margins there. The other stages read them.
set stage [expr {[info exists ::env(CORRELATION_STAGE)] ? $::env(CORRELATION_STAGE) : "final"}]
if {$stage ni {final global route}} {
    fail "inputs: CORRELATION_STAGE is $stage, not final, global or route"
}
set required {CORRELATION_DB SIGNOFF_RUN CORRELATION_REPORT CORRELATION_PATHS}
if {$stage eq "final"} {
    lappend required CORRELATION_SPEF
}
if {$stage eq "route"} {
    lappend required CORRELATION_LAYOUT
}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "inputs: $name is not set"
    }
}
set database $::env(CORRELATION_DB)
set signoff  $::env(SIGNOFF_RUN)
set paths_file $::env(CORRELATION_PATHS)
set layout_file [expr {[info exists ::env(CORRELATION_LAYOUT)] ? $::env(CORRELATION_LAYOUT) : ""}]

set corners [expr {$stage eq "final" ? {ff ss} : {ff}}]
set compared {}
foreach corner $corners {
    foreach mode $modes {
        lappend compared ${mode}_$corner
    }
}
proc signoff_table {scene} {
    lassign [split $scene _] mode corner
    return [file join $::signoff timing $mode [string toupper $corner] sta.tsv]
}

set inputs [concat $database [lmap scene $compared {signoff_table $scene}]]
if {$stage eq "final"} {
    set spef $::env(CORRELATION_SPEF)
    lappend inputs $spef
} else {
    lappend inputs $paths_file
}
if {$stage eq "route"} {
    lappend inputs $layout_file
}
foreach file $inputs {
    if {![file isfile $file]} {
        fail "inputs: $file not found"
    }
}

set ::build_dir [file dirname $::env(CORRELATION_REPORT)]
file mkdir $::build_dir
set report [open $::env(CORRELATION_REPORT) w]

# ----------------------------------------------------------------------------
# Sign-off's hold slacks
# ----------------------------------------------------------------------------

# Every line of sign-off's timing facts must be a record of a known kind,
# every slack record must read in full, and the file must close with its
# end record.
set record_kinds {call cell cell_arc clock end loaded macro_pin nearest port reference register sdc sink slack width worst}
set slack_kinds  {{min hold} {max setup} {min {output hold}} {max {output setup}}}
set signoff_slacks [dict create]
set signoff_names  [dict create]
foreach scene $compared {
    set file [signoff_table $scene]
    set channel [open $file]
    set number 0
    set ended 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        set record [lindex $fields 0]
        if {$ended || $record ni $record_kinds} {
            fail "parse: line $number of $file not understood: [string range $line 0 79]"
        }
        if {$record eq "end"} {
            set ended 1
            continue
        }
        if {$record ne "slack"} {
            continue
        }
        lassign $fields record side check port slack end start
        if {[llength $fields] != 7 || [list $side $check] ni $slack_kinds || $port ni {0 1}
                || ![string is double -strict $slack] || $end eq ""} {
            fail "parse: slack record at line $number of $file not understood: [string range $line 0 79]"
        }
        if {$side eq "min"} {
            dict set signoff_slacks $scene $end [expr {$slack * 1000.0}]
            dict set signoff_names $end 1
        }
    }
    close $channel
    if {!$ended} {
        fail "parse: $file stops at line $number, without its end record"
    }
    if {![dict exists $signoff_slacks $scene]} {
        fail "parse: no hold endpoint in $file"
    }
}

# ----------------------------------------------------------------------------
# The flow's timing
# ----------------------------------------------------------------------------

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $database
foreach scene $scenes {
    read_sdc -mode $scene [scene_sdc $scene]
    define_scene $scene -mode $scene -liberty [scene_libs $scene]
}

if {$stage eq "final"} {
    read_spef $spef
    set parasitics "the flow's extraction $spef"
} else {
    set_parasitics_model
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_as_extracted

    # The router counts the detailed wires of a routed database against the
    # tracks of a new global route. On run r14 that route read hold up to
    # 24 ps away from one of the bare placement, so the signal nets' wires
    # and guides are removed in this session only. The database is never
    # written.
    if {$stage eq "route"} {
        set removed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} {
                continue
            }
            $net clearGuides
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr removed
            }
        }
    }

    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -allow_congestion
    set overflow [routing_overflow $::build_dir/global_overflow.txt]
    estimate_parasitics -global_routing
    if {$stage eq "global"} {
        set parasitics "global routes ($overflow tracks over capacity), as the routing stage starts"
    } else {
        set parasitics "global routes ($overflow tracks over capacity) on the routed netlist and placement,\
            after the detailed wires of $removed nets were removed in this session"
    }
}
set ::clock_tree_built 1
read_modes

# The worst hold path of every endpoint, and whether any timed path reaches
# it from a data input or from a register (flops and SRAMs alike).
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set register_clocks [all_registers -clock_pins]

proc hold_ends {scene args} {
    return [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max 1e6 {*}$args]
}

# Pins and cells along a path, with a sum of the pins on each net that it
# drives, so that a hold cell inserted beside the path changes it too.
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set port [get_property $pin is_port]
        set cell [expr {$port ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
        set net_sum ""
        if {$port == ([get_property $pin direction] eq "input")} {
            set net [get_nets -of_objects $pin]
            set names [concat [lmap load [get_pins -of_objects $net] {get_full_name $load}] \
                              [lmap load [get_ports -quiet -of_objects $net] {get_full_name $load}]]
            set net_sum [zlib crc32 [lsort $names]]
        }
        lappend cells [list [get_full_name $pin] $cell $net_sum]
    }
    return $cells
}

set flow_slacks    [dict create]
set flow_cells     [dict create]
set from_ports     [dict create]
set from_registers [dict create]
set flow_worst     [dict create]
foreach scene $compared {
    foreach path [hold_ends $scene] {
        set end [get_full_name [get_property $path endpoint]]
        dict set flow_slacks $scene $end [get_property $path slack]
        if {![dict exists $flow_worst $scene] || [get_property $path slack] < [dict get $flow_worst $scene]} {
            dict set flow_worst $scene [get_property $path slack]
        }
        if {[string match *_ff $scene]} {
            dict set flow_cells $scene $end [path_cells $path]
        }
    }
    foreach path [hold_ends $scene -from $data_inputs] {
        dict set from_ports $scene [get_full_name [get_property $path endpoint]] 1
    }
    foreach path [hold_ends $scene -from $register_clocks] {
        dict set from_registers $scene [get_full_name [get_property $path endpoint]] 1
    }
}

# The final layout's paths at FF, for the global stage
if {$stage eq "final"} {
    file mkdir [file dirname $paths_file]
    set channel [open $paths_file w]
    dict for {scene ends} $flow_cells {
        dict for {end cells} $ends {
            puts $channel [join [list $scene $end [dict get $flow_slacks $scene $end] $cells] \t]
        }
    }
    close $channel
} else {
    set final_slacks [dict create]
    set final_cells  [dict create]
    set channel [open $paths_file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        lassign $fields scene end slack cells
        if {[llength $fields] != 4 || $scene ni $compared || ![string is double -strict $slack]
                || [catch {llength $cells}]} {
            fail "parse: line $number of $paths_file not understood: [string range $line 0 79]"
        }
        dict set final_slacks $scene $end $slack
        dict set final_cells $scene $end $cells
    }
    close $channel
    foreach scene $compared {
        if {![dict exists $final_slacks $scene]} {
            fail "parse: no $scene endpoint in $paths_file"
        }
    }
}

# ----------------------------------------------------------------------------
# Nets that the ECO stage changed
# ----------------------------------------------------------------------------

# A net's print covers its pins and the master, place and orientation of
# each pin's cell, so a cell that is added, resized or moved changes the
# print of every net on it. Every point of a path lies on a net.
proc net_prints {} {
    set prints [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lmap term [$net getBTerms] {$term getName}]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins [list [$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set prints [$net getName] [zlib crc32 [lsort $pins]]
    }
    return $prints
}

# Net of a pin or port by name in the loaded database, or "" where there is
# none
proc pin_net {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    if {$slash < 0} {
        set term [$block findBTerm $name]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            return ""
        }
        set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        return ""
    }
    return [[$term getNet] getName]
}

# The route stage reads the final layout's prints and margins. A net of the
# routed database counts as changed when the final layout lacks it or
# prints it otherwise. An endpoint is left out when its worst path on
# either layout touches a changed net or a pin that the routed database
# lacks.
if {$stage eq "route"} {
    set final_prints  [dict create]
    set final_margins [dict create]
    set channel [open $layout_file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        lassign $fields record name value
        if {[llength $fields] != 3
                || !(($record eq "net" && [string is entier -strict $value])
                     || ($record eq "margin" && $name in [concat $classes $extra_classes]
                         && [string is double -strict $value]))} {
            fail "parse: line $number of $layout_file not understood: [string range $line 0 79]"
        }
        if {$record eq "net"} {
            dict set final_prints $name $value
        } else {
            dict set final_margins $name $value
        }
    }
    close $channel
    if {[dict size $final_prints] == 0} {
        fail "parse: no net in $layout_file"
    }

    set route_prints [net_prints]
    set changed_nets [dict create]
    dict for {net print} $route_prints {
        if {![dict exists $final_prints $net] || [dict get $final_prints $net] != $print} {
            dict set changed_nets $net 1
        }
    }
    set new_nets [llength [lmap net [dict keys $final_prints] {expr {[dict exists $route_prints $net] ? [continue] : $net}}]]
    set net_limit [expr {int($eco_net_share / 100.0 * [dict size $route_prints])}]
    if {[dict size $changed_nets] > $net_limit} {
        fail [format "netlists: %d of %d nets of %s differ in the final layout, over the limit of %d" \
            [dict size $changed_nets] [dict size $route_prints] $database $net_limit]
    }
}

proc eco_changed {pins} {
    foreach pin $pins {
        set net [pin_net $pin]
        if {$net eq "" || [dict exists $::changed_nets $net]} {
            return 1
        }
    }
    return 0
}

# Hold cells by instance, as the flow marks them
set hold_instances [dict create]
proc repaired {pins} {
    foreach pin $pins {
        set slash [string last / $pin]
        if {$slash < 0} {
            continue
        }
        set name [string range $pin 0 [expr {$slash - 1}]]
        if {![dict exists $::hold_instances $name]} {
            dict set ::hold_instances $name [is_hold_cell [[ord::get_db_block] findInst $name]]
        }
        if {[dict get $::hold_instances $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------------

# Flop D pins are split by launch per scene: from registers (also counted
# when ports reach them too) or from data inputs alone.
set pin_classes [dict create]
proc pin_class {name} {
    if {[dict exists $::pin_classes $name]} {
        return [dict get $::pin_classes $name]
    }
    set class ""
    set port [get_ports -quiet $name]
    set pin  [get_pins -quiet $name]
    if {[llength $port] == 1} {
        if {[get_property $port direction] eq "output"} {
            set class "output port"
        }
    } elseif {[llength $pin] == 1} {
        set master  [get_property [get_cells -of_objects $pin] ref_name]
        set lib_pin [get_property $pin lib_pin_name]
        if {$master in $::sram_masters} {
            set class "SRAM input"
        } elseif {[string match ICG* $master]} {
            set class "clock gate"
        } elseif {[regexp {^(SDF|DFF)} $master] && $lib_pin in {D SI}} {
            set class [expr {$lib_pin eq "SI" ? "scan SI" : "flop D"}]
        }
    }
    dict set ::pin_classes $name $class
    return $class
}

# ----------------------------------------------------------------------------
# Flow less sign-off, by endpoint
# ----------------------------------------------------------------------------

# Optimism is the flow's hold slack less sign-off's, positive where the flow
# reads more slack. The global stage compares only endpoints whose worst path
# runs through the same pins, cells and nets on both layouts, because the
# hold cells and sizing after the tree stage change the others. The route
# stage leaves out only the endpoints that the ECO stage changed, and marks
# those with a hold cell on their worst path as repaired.
set optimism     [dict create]
set unmatched    [dict create]
set unclassified {}
set also_ports   [dict create]
set changed      [dict create]
set changed_window [dict create]
foreach scene $compared {
    set flow  [dict get $flow_slacks $scene]
    set table [dict get $signoff_slacks $scene]
    dict for {end slack} $flow {
        if {![dict exists $table $end]} {
            dict set unmatched $end "timed by the flow alone"
        }
    }
    dict for {end signoff_slack} $table {
        if {![dict exists $flow $end]} {
            dict set unmatched $end "timed by sign-off alone"
            continue
        }
        set class [pin_class $end]
        set both [expr {[dict exists $from_registers $scene $end] && [dict exists $from_ports $scene $end]}]
        if {$class eq "flop D"} {
            if {[dict exists $from_registers $scene $end]} {
                set class "D from registers"
            } elseif {[dict exists $from_ports $scene $end]} {
                set class "D from ports"
            } else {
                set class ""
            }
        }
        if {$class eq ""} {
            lappend unclassified "$scene $end"
            continue
        }
        set flow_slack [dict get $flow $end]
        set final_difference {}
        if {$stage eq "global"} {
            if {![dict exists $final_cells $scene $end]
                    || [dict get $final_cells $scene $end] ne [dict get $flow_cells $scene $end]} {
                dict incr changed [list $class $scene]
                continue
            }
            set final_difference [expr {$flow_slack - [dict get $final_slacks $scene $end]}]
        }
        set repaired_end 0
        if {$stage eq "route"} {
            set pins [lmap point [dict get $flow_cells $scene $end] {lindex $point 0}]
            set final_pins {}
            if {[dict exists $final_cells $scene $end]} {
                set final_pins [lmap point [dict get $final_cells $scene $end] {lindex $point 0}]
                set final_difference [expr {$flow_slack - [dict get $final_slacks $scene $end]}]
            }
            if {[eco_changed [concat $pins $final_pins]]} {
                dict incr changed [list $class $scene]
                if {$signoff_slack < $slack_window} {
                    dict incr changed_window [list $class $scene]
                }
                continue
            }
            set repaired_end [repaired $pins]
        }
        if {$class eq "D from registers" && $both} {
            dict incr also_ports $scene
        }
        dict lappend optimism [list $class $scene] \
            [list [expr {$flow_slack - $signoff_slack}] $signoff_slack $final_difference $end $repaired_end]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc percentile {sorted share} {
    set index [expr {int(ceil($share / 100.0 * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max(0, min($index, [llength $sorted] - 1))}]]
}

proc spread {values} {
    if {[llength $values] == 0} {
        return [format "%7d %7s %7s" 0 - -]
    }
    set sorted [lsort -real $values]
    return [format "%7d %7.1f %7.1f" [llength $sorted] [percentile $sorted 99.9] [lindex $sorted end]]
}

proc distribution {values} {
    if {[llength $values] == 0} {
        return [format "%7d %7s %7s %7s %7s %7s" 0 - - - - -]
    }
    set sorted [lsort -real $values]
    return [format "%7d %7.1f %7.1f %7.1f %7.1f %7.1f" [llength $sorted] [percentile $sorted 50] \
        [percentile $sorted 90] [percentile $sorted 99] [percentile $sorted 99.9] [lindex $sorted end]]
}

proc entries_of {class scene} {
    return [expr {[dict exists $::optimism [list $class $scene]] ? [dict get $::optimism [list $class $scene]] : {}}]
}

proc count_of {counts class scene} {
    return [expr {[dict exists $counts [list $class $scene]] ? [dict get $counts [list $class $scene]] : 0}]
}

emit "Hold slack of the flow less sign-off's (optimism), ps"
emit "Flow: $database, $parasitics, scenes of the final stage"
emit "Sign-off: [join [lmap scene $compared {signoff_table $scene}] {, }]"
if {$stage ne "final"} {
    emit "Final layout's paths and slacks: $paths_file"
}
if {$stage eq "route"} {
    emit "Final layout's nets and margins: $layout_file"
}
emit "Flow's worst hold slack: [join [dict values [dict map {scene slack} $flow_worst {format "%s %.1f ps" $scene $slack}]] {, }]"
emit "Window: endpoints with sign-off hold slack under $slack_window ps"
if {$stage eq "global"} {
    emit "Matched: the same endpoint and worst path on both layouts; Changed: a path that changed after the tree"
}
if {$stage eq "route"} {
    emit [format "ECO changes: %d of %d nets of the routed database differ in the final layout (limit %d), %d nets are new there" \
        [dict size $changed_nets] [dict size $route_prints] $net_limit $new_nets]
    emit "Compared: endpoints whose worst path on neither layout touches one of those nets; ECO: the others, left out"
    emit "Repaired: a hold cell on the worst path on global routes; No final: no path in the final layout's paths"
}
emit

# Worst optimism of each class in the window
set worst_class [dict create]
foreach class [concat $classes $extra_classes] {
    foreach scene $compared {
        foreach entry [entries_of $class $scene] {
            lassign $entry value signoff_slack final_difference end
            if {$signoff_slack < $slack_window
                    && (![dict exists $worst_class $class] || $value > [lindex [dict get $worst_class $class] 0])} {
                dict set worst_class $class [list $value $scene $end]
            }
        }
    }
}

if {$stage ne "route"} {
    set header [format "%-17s %-9s %7s %7s %7s %7s %7s %7s" Class Scene Matched P99.9 Worst Window P99.9 Worst]
    if {$stage eq "global"} {
        append header [format " %7s" Changed]
    }
    emit $header
    foreach class [concat $classes $extra_classes] {
        foreach scene $compared {
            set entries [entries_of $class $scene]
            set all    [lmap entry $entries {lindex $entry 0}]
            set window [lmap entry $entries {expr {[lindex $entry 1] < $slack_window ? [lindex $entry 0] : [continue]}}]
            set line [format "%-17s %-9s %s %s" $class $scene [spread $all] [spread $window]]
            if {$stage eq "global"} {
                append line [format " %7d" [count_of $changed $class $scene]]
            }
            emit $line
        }
    }
} else {
    emit "Endpoints by class"
    emit [format "%-17s %-9s %8s %7s %8s %7s %7s %8s" Class Scene Compared Window Repaired ECO "ECO win" "No final"]
    foreach class [concat $classes $extra_classes] {
        foreach scene $compared {
            set entries [entries_of $class $scene]
            set window [lmap entry $entries {expr {[lindex $entry 1] < $slack_window ? $entry : [continue]}}]
            set repaired_count [llength [lmap entry $window {expr {[lindex $entry 4] ? 1 : [continue]}}]]
            set no_final [llength [lmap entry $window {expr {[lindex $entry 2] eq "" ? 1 : [continue]}}]]
            emit [format "%-17s %-9s %8d %7d %8d %7d %7d %8d" $class $scene [llength $entries] [llength $window] \
                $repaired_count [count_of $changed $class $scene] [count_of $changed_window $class $scene] $no_final]
        }
    }

    # Field 0 of an entry is the difference to sign-off, field 2 that to the
    # final layout's extraction, field 4 the repaired flag.
    foreach {title field} {
        "Global routes less sign-off, window, ps" 0
        "Global routes less the flow's extraction of the final layout, window, ps" 2
    } {
        emit
        emit $title
        emit [format "%-17s %-9s %-10s %7s %7s %7s %7s %7s %7s" Class Scene Ends Count Median P90 P99 P99.9 Worst]
        foreach class [concat $classes $extra_classes] {
            foreach scene $compared {
                set window [lmap entry [entries_of $class $scene] \
                    {expr {[lindex $entry 1] < $slack_window && [lindex $entry $field] ne "" ? $entry : [continue]}}]
                foreach {ends flags} {all {0 1} repaired {1} unrepaired {0}} {
                    set values [lmap entry $window {expr {[lindex $entry 4] in $flags ? [lindex $entry $field] : [continue]}}]
                    emit [format "%-17s %-9s %-10s %s" $class $scene $ends [distribution $values]]
                }
            }
        }
    }
}
emit
foreach scene $compared {
    set count [expr {[dict exists $also_ports $scene] ? [dict get $also_ports $scene] : 0}]
    emit [format "D from registers in %-9s %6d also from ports" $scene $count]
}

if {$stage eq "global"} {
    emit
    emit "Global routes less the flow's extraction of the final layout, same endpoints, window, ps"
    emit [format "%-17s %-9s %7s %7s %7s" Class Scene Window P99.9 Worst]
    foreach class [concat $classes $extra_classes] {
        foreach scene $compared {
            set window [lmap entry [entries_of $class $scene] \
                {expr {[lindex $entry 1] < $slack_window ? [lindex $entry 2] : [continue]}}]
            emit [format "%-17s %-9s %s" $class $scene [spread $window]]
        }
    }
}

# ----------------------------------------------------------------------------
# Names on both sides
# ----------------------------------------------------------------------------

# Both sides read the same layout's netlist, so every name should match.
# The limit leaves room for a few renamed endpoints, while another layout
# or another naming goes far over it.
set limit [expr {int($unmatched_share / 100.0 * [dict size $signoff_names])}]
emit
emit [format "Unmatched names: %d, limit %d (%.1f%% of %d sign-off hold endpoints)" \
    [dict size $unmatched] $limit $unmatched_share [dict size $signoff_names]]
foreach side {"timed by sign-off alone" "timed by the flow alone"} {
    set names [dict keys [dict filter $unmatched value $side]]
    if {[llength $names] > 0} {
        emit [format "  %d %s, first %s" [llength $names] $side [lindex $names 0]]
    }
}
if {[dict size $unmatched] > $limit} {
    lappend faults [format "names: %d endpoints unmatched between the flow and sign-off, over the limit of %d" \
        [dict size $unmatched] $limit]
}
if {[llength $unclassified] > 0} {
    lappend faults [format "classes: %d endpoints in no class, first %s" [llength $unclassified] [lindex $unclassified 0]]
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# margin = worst optimism of the class in the window, over every scene
# compared, + 2.0 ps guard for the release's sign-off hold, rounded up to
# 0.5 ps. Endpoints beyond the window hold by 30 ps at sign-off whatever the
# flow reads, so no endpoint that the flow reads at the margin falls under
# the target. The window keeps the short and repaired paths for the next
# layout's sake.
set role [dict get {final "extracted layout" global "global routes" route "global routes of the routed netlist"} $stage]
set margins [dict create]
emit
emit [format "Rule: margin = worst optimism of the class in the window + %.1f ps guard, rounded up to %.1f ps (%s)" \
    $hold_target $margin_step $role]
foreach class [concat $classes $extra_classes] {
    if {![dict exists $worst_class $class]} {
        emit [format "%-17s no endpoint in the window, no margin" $class]
        if {$class in $classes} {
            lappend faults "classes: no $class endpoint in the window in any scene"
        }
        continue
    }
    lassign [dict get $worst_class $class] worst scene end
    set bound [expr {$class eq "SRAM input" ? $sram_hold_target : 0.0}]
    set margin [expr {ceil(($worst + $hold_target + $bound) / $margin_step) * $margin_step}]
    dict set margins $class $margin
    emit [format "%-17s worst %5.1f ps in %-9s so margin = %4.1f ps  (%s)" $class $worst $scene $margin $end]
}
if {$stage eq "final" && [dict exists $margins "SRAM input"]} {
    emit [format "SRAM inputs take the %.1f ps that the SRAM hold check asks on top" $sram_hold_target]
}
set register_margins {}
foreach class {"D from registers" "D from ports" "scan SI"} {
    if {[dict exists $margins $class]} {
        lappend register_margins [dict get $margins $class]
    }
}
if {$stage eq "final" && [llength $register_margins] == 3 && [dict exists $margins "SRAM input"]} {
    set derived [tcl::mathfunc::max {*}$register_margins]
    emit [format "So hold_margin = %.1f ps, the largest register class, and SRAM inputs %.1f ps over it" \
        $derived [expr {[dict get $margins "SRAM input"] - $derived}]]
}

# Global routes read a repaired end apart from the extraction of its final
# wires, so a stage that repairs hold on global routes must aim past the
# extracted margin by the typical difference for a repaired end to land on
# that margin. The median is taken in the scene where it is highest.
if {$stage eq "route"} {
    emit
    emit "Aim on global routes = extracted margin + median of (global routes less extraction) over repaired ends in the window"
    set excess {}
    set min_repaired 20
    foreach class [concat $classes $extra_classes] {
        set highest {}
        foreach scene $compared {
            set values [lmap entry [entries_of $class $scene] {expr {[lindex $entry 1] < $slack_window
                && [lindex $entry 2] ne "" && [lindex $entry 4] ? [lindex $entry 2] : [continue]}}]
            if {[llength $values] > 0} {
                set median [percentile [lsort -real $values] 50]
                if {$highest eq "" || $median > [lindex $highest 0]} {
                    set highest [list $median $scene [llength $values]]
                }
            }
        }
        if {![dict exists $final_margins $class]} {
            emit [format "%-17s no extracted margin in %s" $class $layout_file]
            if {$class in $classes} {
                lappend faults "margins: no extracted margin of $class in $layout_file"
            }
        } elseif {$highest eq ""} {
            emit [format "%-17s no repaired end in the window" $class]
        } else {
            lassign $highest median scene count
            set extracted [dict get $final_margins $class]
            emit [format "%-17s %4.1f ps + median %5.1f ps (%s, %d repaired ends) = %5.1f ps" \
                $class $extracted $median $scene $count [expr {$extracted + $median}]]
            if {$count >= $min_repaired && ($excess eq "" || $median > $excess)} {
                set excess $median
            }
        }
    }
    if {$excess ne ""} {
        emit [format "Largest median excess over classes with at least %d repaired ends: %.1f ps (fresh global routes; the flow repairs its own global routes to hold_margin)" \
            $min_repaired $excess]
    }
}

if {$stage eq "final"} {
    emit [format "Settings: hold_margin %.1f ps, SRAM inputs %.1f ps over it" $hold_margin $sram_hold_margin]
} else {
    emit [format "Settings: global_route_hold_margin %.1f ps, hold_margin %.1f ps" $global_route_hold_margin $hold_margin]
}

# Nets and margins of the final layout, for the route stage
if {$stage eq "final" && $layout_file ne ""} {
    file mkdir [file dirname $layout_file]
    set channel [open $layout_file w]
    dict for {net print} [net_prints] {
        puts $channel [join [list net $net $print] \t]
    }
    dict for {class margin} $margins {
        puts $channel [join [list margin $class $margin] \t]
    }
    close $channel
}
verdict_exit
