# ============================================================================
# check_views_sdc.tcl    Hand-off constraints held to the project's slack
# ============================================================================

set views_dir   $::env(VIEWS_DIR)
set mode        $::env(MODE)
set corner      $::env(CORNER)
set role        $::env(ROLE)
set slack_table $::env(SLACK_TABLE)
set netlist     [expr {[info exists ::env(VIEW_NETLIST)] ? $::env(VIEW_NETLIST) : "$views_dir/rdo_top.v"}]
set spef        [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$views_dir/rdo_top_$corner.spef"}]
set tolerance   2.0   ;# ps, against the project's file

# Against sign-off's report the shift file is held to 1 ps and the
# functional file to 2 ps, because the functional file's one reference
# register serves both corners and can sit up to 1 ps off sign-off's at SS.
set signoff_tolerance [expr {$mode eq "shift" ? 1.0 : 2.0}]   ;# ps

source flow/settings.tcl
set_thread_count 4

load_lefs
set libraries [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib $libraries {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top
read_spef $spef

# Each mode and corner runs twice. ROLE=project reads the project's
# constraints and writes their worst slacks to SLACK_TABLE, and
# ROLE=handoff reads the stand-alone file and compares.
if {$role eq "project"} {
    set sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
    set ::clock_tree_built 1
} else {
    set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views_dir/rdo_top_$mode.sdc"}]
}
if {![file exists $sdc]} {
    error "no constraints $sdc"
}

read_sdc $sdc

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------

proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Register and macro endpoints: each group's worst paths, outputs left out.
proc worst_inner_slack {delay} {
    set outputs [lmap port [all_outputs] {get_full_name $port}]
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path endpoint]] in $outputs} {
            continue
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}

set slacks [dict create \
    setup         [worst_inner_slack max] \
    hold          [worst_inner_slack min] \
    input_setup   [worst_slack -from $data_inputs -path_delay max -group_path_count 1] \
    input_hold    [worst_slack -from $data_inputs -path_delay min -group_path_count 1] \
    output_setup  [worst_slack -to [all_outputs] -path_delay max -group_path_count 1] \
    output_hold   [worst_slack -to [all_outputs] -path_delay min -group_path_count 1]]

# Registers with a clock: a clock gate that passes no edge leaves those
# behind it without an arrival, and their paths untimed.
set registers [all_registers -clock_pins]
set clocked 0
foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        incr clocked
    }
}
set unclocked [expr {[llength $registers] - $clocked}]
set clock_line [format "%s  %-22s %d of %d registers have a clock" \
    [expr {$unclocked ? "FAIL" : "PASS"}] "clocked registers" $clocked [llength $registers]]

if {$role eq "project"} {
    puts $clock_line
    if {$unclocked} {
        puts "Worst slacks with $sdc at [string toupper $corner]: $unclocked registers without a clock"
        exit 1
    }
    file mkdir [file dirname $slack_table]
    set channel [open $slack_table w]
    puts $channel $slacks
    close $channel
    puts "Worst slacks with $sdc at [string toupper $corner]: $slacks"
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set channel [open $slack_table]
set project [read $channel]
close $channel

set lines [list $clock_line]
set failed [expr {$unclocked ? 1 : 0}]
proc compare {label value reference source {note ""} {tolerance ""}} {
    if {$tolerance eq ""} {
        set tolerance $::tolerance
    }
    if {$value eq "" || $reference eq ""} {
        set ok [expr {$value eq $reference}]
        set text "hand-off [expr {$value eq {} ? {untimed} : [format %.2f $value]}],\
            $source [expr {$reference eq {} ? {untimed} : [format %.2f $reference]}]"
    } else {
        set difference [expr {$value - $reference}]
        set ok [expr {abs($difference) <= $tolerance}]
        set text [format "hand-off %8.2f ps, %s %8.2f ps, %+.2f ps" $value $source $reference $difference]
    }
    append text $note
    if {!$ok} {
        incr ::failed
    }
    lappend ::lines [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $label $text]
}

dict for {item value} $slacks {
    compare $item $value [dict get $project $item] project
}

# Sign-off reports its slacks in ns, by the items setup/MODE/CORNER,
# hold/..., output_setup/... and output_hold/... The project file's own
# offset from them is shown beside, since a run of older constraints or
# another layout moves both files alike.
if {[info exists ::env(SIGNOFF_REPORT)] && $::env(SIGNOFF_REPORT) ne ""} {
    package require json
    set channel [open $::env(SIGNOFF_REPORT)]
    set report [json::json2dict [read $channel]]
    close $channel
    set items [dict create]
    foreach item [dict get $report checks slack items] {
        dict set items [dict get $item name] [dict get $item text]
    }
    foreach item {setup hold output_setup output_hold} {
        set name $item/$mode/[string toupper $corner]
        if {![dict exists $items $name] || ![regexp {^(-?[0-9.eE+-]+) ns} [dict get $items $name] -> value]} {
            incr failed
            lappend lines [format "FAIL  %-22s no slack in %s" "sign-off $item" $::env(SIGNOFF_REPORT)]
            continue
        }
        set reported [expr {$value * 1000.0}]
        set own [dict get $project $item]
        set note [expr {$own eq "" ? "" : [format " (project file %+.2f ps)" [expr {$own - $reported}]]}]
        compare "sign-off $item" [dict get $slacks $item] $reported sign-off $note $signoff_tolerance
    }
}

puts "Hand-off constraints [file tail $sdc] against [file tail [dict get [dict create func $sdc_func shift $sdc_shift] $mode]],\
    $mode mode at [string toupper $corner], within $tolerance ps of the project's file\
    and $signoff_tolerance ps of sign-off's report"
puts "Netlist $netlist, parasitics $spef"
foreach line $lines {
    puts $line
}
puts "sdc view $mode [string toupper $corner]: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
