# ============================================================================
# check_views_liberty.tcl    Timing model held to the flat port timing
# ============================================================================

# The layout tool runs this twice for each corner. ROLE=flat times the final
# netlist with the corner's parasitics and writes the slack of every port to
# PORT_TABLE. ROLE=model times the corner's Liberty model inside a wrapper,
# under the same constraints, and compares the two.
#
# Both sides take the derates of the functional mode and no clock
# uncertainty, which the SoC adds. Every input is timed against both clocks from the clock edge at its
# port, and every output to both clocks with no external delay, so that a
# slack gives the setup or hold need of an input and the clock-to-output
# delay of an output.

source flow/settings.tcl
set_thread_count 4

set views_dir  $::env(VIEWS_DIR)
set corner     $::env(CORNER)
set role       $::env(ROLE)
set port_table $::env(PORT_TABLE)
set model      [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views_dir/rdo_top_$corner.lib"}]
set tolerance  5.0   ;# ps

set libraries [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib $libraries {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Port declarations of the final netlist, for the wrapper of the model.
proc netlist_ports {file} {
    set channel [open $file]
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $channel
    return $ports
}

if {$role eq "flat"} {
    read_verilog $views_dir/rdo_top.v
    link_design $design_top
    read_spef $views_dir/rdo_top_$corner.spef
} else {
    if {![file exists $model]} {
        error "no model $model"
    }
    read_liberty $model
    set ports [netlist_ports $views_dir/rdo_top.v]
    set wrapper [file join [file dirname $port_table] rdo_top_wrapper_$corner.v]
    set channel [open $wrapper w]
    puts $channel "module rdo_top_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  $design_top u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design rdo_top_wrapper
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clocks, mode, driver and load of the functional constraints. The model's
# arcs count its clock tree, and it is timed with propagated clocks too:
# with ideal clocks the timer takes the model's tree delay off its clock pin.
create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set clock_ports {clk apb_clk}
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 5 $outputs

foreach clock {clk apb_clk} {
    set_input_delay  0 -clock $clock -add_delay $inputs
    set_output_delay 0 -clock $clock -add_delay $outputs
}

# The asynchronous resets have no hold check, as in the functional mode.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Derates of the functional mode. The model's checks hold them already, and
# its delays take them from the derate on cells, as at the SoC. Only the
# flat side has SRAM instances for their own derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
if {$role eq "flat"} {
    set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
    set_timing_derate -early 1.10 -cell_check $sram_cells
    set_timing_derate -late  1.10 -cell_check $sram_cells
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set slacks [dict create]
foreach port $inputs {
    dict set slacks [get_name $port] [list input \
        [worst_slack -from $port -path_delay max] [worst_slack -from $port -path_delay min]]
}
foreach port $outputs {
    dict set slacks [get_name $port] [list output \
        [worst_slack -to $port -path_delay max] [worst_slack -to $port -path_delay min]]
}

if {$role eq "flat"} {
    file mkdir [file dirname $port_table]
    set channel [open $port_table w]
    dict for {name entry} $slacks {
        puts $channel [list $name {*}$entry]
    }
    close $channel
    puts "Port slacks of the flat layout at [string toupper $corner]: [dict size $slacks] ports, written to $port_table"
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set flat [dict create]
set channel [open $port_table]
while {[gets $channel line] >= 0} {
    dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $channel

# Port names with whole buses folded to NAME[*].
proc folded {names} {
    set buses [dict create]
    set result {}
    foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
        } else {
            lappend result $name
        }
    }
    dict for {bus bits} $buses {
        set bits [lsort -integer $bits]
        if {[llength $bits] == [llength [get_ports $bus\[*\]]]} {
            lappend result "$bus\[*\]"
            continue
        }
        set runs {}
        set first [lindex $bits 0]
        set last  $first
        foreach bit [concat [lrange $bits 1 end] end] {
            if {$bit ne "end" && $bit == $last + 1} {
                set last $bit
                continue
            }
            lappend runs [expr {$first == $last ? $first : "$last:$first"}]
            set first $bit
            set last  $bit
        }
        lappend result "$bus\[[join [lreverse $runs] ,]\]"
    }
    return [join [lsort $result] " "]
}

set verdicts {}
proc verdict {check faults summary} {
    lappend ::verdicts [list $check $faults $summary]
}

set faults {}
set timed 0
set untimed {}
foreach name [lsort [dict keys $slacks]] {
    if {![dict exists $flat $name]} {
        lappend faults "$name is a port of the model but not of the flat netlist"
        continue
    }
    lassign [dict get $slacks $name] direction model_max model_min
    lassign [dict get $flat $name] - flat_max flat_min
    foreach side {max min} model_slack [list $model_max $model_min] flat_slack [list $flat_max $flat_min] {
        if {$flat_slack ne "" && $model_slack eq ""} {
            lappend faults "$name ($side) is timed in the flat layout but not by the model"
        } elseif {$flat_slack eq "" && $model_slack ne ""} {
            lappend faults "$name ($side) is timed by the model but not in the flat layout"
        }
    }
    if {"$flat_max$flat_min" eq ""} {
        lappend untimed $name
    } else {
        incr timed
    }
}
foreach name [dict keys $flat] {
    if {![dict exists $slacks $name]} {
        lappend faults "$name is a port of the flat netlist but not of the model"
    }
}
verdict ports $faults "$timed of [dict size $flat] ports timed in both, [llength $untimed] in neither ([folded $untimed])"

# Setup and hold of the inputs, clock to output of the outputs
foreach {check direction side index} {
    setup          input  max 1
    hold           input  min 2
    clock-output   output max 1
    clock-output-early output min 2
} {
    set faults {}
    set count 0
    set worst 0.0
    set worst_port ""
    foreach name [lsort [dict keys $slacks]] {
        set entry [dict get $slacks $name]
        if {[lindex $entry 0] ne $direction || ![dict exists $flat $name]} {
            continue
        }
        set model_slack [lindex $entry $index]
        set flat_slack  [lindex [dict get $flat $name] $index]
        if {$model_slack eq "" || $flat_slack eq ""} {
            continue
        }
        incr count
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) > abs($worst) || $worst_port eq ""} {
            set worst $difference
            set worst_port $name
        }
        if {abs($difference) > $tolerance} {
            lappend faults [format "%-20s slack %8.1f ps in the model, %8.1f ps flat, %+.1f ps" $name $model_slack $flat_slack $difference]
        }
    }
    set total [llength $faults]
    if {$total > 10} {
        set faults [concat [lrange $faults 0 9] [list "[expr {$total - 10}] more"]]
    }
    verdict $check $faults [format "%d ports, %d beyond %.0f ps, largest difference %+.1f ps (%s)" \
        $count $total $tolerance $worst $worst_port]
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failed 0
puts "Liberty model [file tail $model] against the flat layout at [string toupper $corner]"
foreach entry $verdicts {
    lassign $entry check faults summary
    if {[llength $faults]} {
        incr failed
        puts [format "FAIL  %-19s %s" $check $summary]
        foreach fault $faults {
            puts "        $fault"
        }
    } else {
        puts [format "PASS  %-19s %s" $check $summary]
    }
}
puts "liberty view $corner: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
