# ============================================================================
# hold_correlation.tcl    Flow hold slack against sign-off's at FF
# ============================================================================

source flow/settings.tcl
set_thread_count 4

set slack_limit  30.0                  ;# ps, sign-off's slack of the endpoints compared
set percentiles  {1 5 50 95 99 99.9}
set modes        {func shift}

proc fail {message} {
    puts "hold correlation: FAIL, $message"
    exit 1
}

foreach name {CORRELATION_DB CORRELATION_SPEF SIGNOFF_RUN CORRELATION_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(CORRELATION_DB)
set spef     $::env(CORRELATION_SPEF)
set signoff  $::env(SIGNOFF_RUN)
foreach file [concat $database $spef [lmap mode $modes {file join $signoff timing $mode FF sta.tsv}]] {
    if {![file isfile $file]} {
        fail "$file not found"
    }
}

# ----------------------------------------------------------------------------
# Sign-off's hold slacks
# ----------------------------------------------------------------------------

# Each endpoint line of sign-off's timing facts gives the check, whether
# the endpoint is a port, the slack in ns and the endpoint pin.
set signoff_slacks [dict create]
foreach mode $modes {
    set channel [open [file join $signoff timing $mode FF sta.tsv]]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lrange $fields 0 2] ne {slack min hold}} {
            continue
        }
        set slack [expr {[lindex $fields 4] * 1000.0}]
        if {$slack < $slack_limit} {
            dict set signoff_slacks $mode [lindex $fields 5] $slack
        }
    }
    close $channel
    if {![dict exists $signoff_slacks $mode]} {
        fail "no hold endpoint under $slack_limit ps in sign-off's $mode timing at FF"
    }
}

# ----------------------------------------------------------------------------
# The flow's own timing of the final layout
# ----------------------------------------------------------------------------

# As the final stage times it: both corners, the flow's extraction, and the
# port budgets of read_modes, which writes its files below the report.
set ::build_dir [file dirname $::env(CORRELATION_REPORT)]
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $database
foreach scene $scenes {
    read_sdc -mode $scene [scene_sdc $scene]
    define_scene $scene -mode $scene -liberty [scene_libs $scene]
}
read_spef $spef
set ::clock_tree_built 1
read_modes

proc endpoint_class {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return other
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $::sram_masters} {
        return "SRAM input"
    }
    if {[string match SDF* $master]} {
        return [dict get {SI "scan SI" D "functional D"} [get_property $pin lib_pin_name]]
    }
    return other
}

set differences [dict create]
set untimed [dict create]
foreach mode $modes {
    set flow_slacks [dict create]
    foreach path [find_timing_paths -path_delay min -scenes ${mode}_ff -group_path_count 10000000 \
            -endpoint_path_count 1 -slack_max 1e6] {
        dict set flow_slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    dict for {end slack} [dict get $signoff_slacks $mode] {
        if {[catch {endpoint_class $end} class]} {
            set class other
        }
        if {![dict exists $flow_slacks $end]} {
            dict lappend untimed $class "$mode $end"
            continue
        }
        dict lappend differences $class [expr {[dict get $flow_slacks $end] - $slack}]
        dict lappend differences all [expr {[dict get $flow_slacks $end] - $slack}]
    }
}

# ----------------------------------------------------------------------------
# Distribution of flow minus sign-off
# ----------------------------------------------------------------------------

proc percentile {sorted share} {
    set index [expr {int(ceil($share / 100.0 * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max(0, min($index, [llength $sorted] - 1))}]]
}

file mkdir [file dirname $::env(CORRELATION_REPORT)]
set report [open $::env(CORRELATION_REPORT) w]
proc emit {{line ""}} {
    puts $line
    puts $::report $line
}

emit "Hold slack of the flow less sign-off's at FF, ps"
emit "Flow: $database with $spef, scenes of the final stage"
emit "Sign-off: $signoff/timing/{[join $modes ,]}/FF/sta.tsv"
emit "Endpoints with sign-off hold slack under $slack_limit ps, in both modes"
emit
emit [format "%-13s %7s %7s %7s %7s %7s %7s %7s %7s %7s" Class Count Min {*}[lmap share $percentiles {format "P%s" $share}] Max]
foreach class {"functional D" "scan SI" "SRAM input" other all} {
    if {![dict exists $differences $class]} {
        emit [format "%-13s %7d" $class 0]
        continue
    }
    set sorted [lsort -real [dict get $differences $class]]
    emit [format "%-13s %7d %7.1f %s %7.1f" $class [llength $sorted] [lindex $sorted 0] \
        [join [lmap share $percentiles {format %7.1f [percentile $sorted $share]}] " "] [lindex $sorted end]]
}
emit
dict for {class ends} $untimed {
    emit [format "%-13s %d endpoints untimed in the flow, first %s" $class [llength $ends] [lindex $ends 0]]
}

# The flow's repair must see no more slack at a flop than sign-off does, so
# its hold margin covers the flow's optimism at the 99.9th percentile of the
# flop endpoints. The SRAM inputs get the SRAM margin on top, which must
# cover their worst optimism and the 10 ps that their check asks.
set flops [lsort -real [concat [dict get $differences "functional D"] [dict get $differences "scan SI"]]]
set margin [expr {max(0.0, ceil([percentile $flops 99.9]))}]
emit [format "Flow optimism at flops, 99.9th percentile: %.1f ps, so hold_margin = %.0f ps" \
    [percentile $flops 99.9] $margin]
if {[dict exists $differences "SRAM input"]} {
    set worst [tcl::mathfunc::max {*}[dict get $differences "SRAM input"]]
    emit [format "Flow optimism at SRAM inputs, worst: %.1f ps, so sram_hold_margin = %.0f ps over hold_margin" \
        $worst [expr {ceil(10.0 + max(0.0, $worst) - $margin)}]]
}
emit "hold correlation: done"
close $report
