# =============================================================================
# views_sdc.tcl    Stand-alone constraints of the final layout
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

set views_dir $build_dir/views
set work_dir  $build_dir/views_work
file mkdir $work_dir

proc arrival_file {corner} {
    return $::work_dir/arrivals_$corner.txt
}

# Early and late rising arrival of a clock at a pin.
proc pin_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# -----------------------------------------------------------------------------
# Arrivals at one corner
# -----------------------------------------------------------------------------

# STEP=arrivals, once for each corner, writes the clock arrival at every
# register and the register that at_mean_arrival counts the port budgets
# from. OpenROAD runs it, not the router, because the router's timer counts
# a budget with a reference pin from another arrival of that pin, which
# leaves output slack well off sign-off's.
if {$::env(STEP) eq "arrivals"} {
    set corner $::env(CORNER)
    load_lefs
    foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
        read_liberty $lib
    }
    # With a sign-off run at hand, the reference is chosen on its netlist
    # and parasitics, because a register chosen on the flow's own can sit
    # a few ps off sign-off's references once timed on sign-off's parasitics.
    if {[info exists ::env(ARRIVAL_NETLIST)] && $::env(ARRIVAL_NETLIST) ne ""} {
        read_verilog $::env(ARRIVAL_NETLIST)
        link_design $design_top
        read_spef $::env(ARRIVAL_SPEF)
    } else {
        read_verilog $views_dir/rdo_top.v
        link_design $design_top
        read_spef $views_dir/rdo_top_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc_func

    set channel [open [arrival_file $corner] w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pick [lindex [at_mean_arrival $name] 3]
        puts $channel [list reference $name [get_full_name $pick] [mean_clock_arrival $name]]
        set count 0
        foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[string match ICG* [get_property $cell ref_name]]} {
                continue
            }
            puts $channel [list arrival $name [get_full_name $pin] {*}[pin_arrival $pin $name]]
            incr count
        }
        puts "Arrivals         [string toupper $corner] $name: $count registers, sign-off reference [get_full_name $pick]"
    }
    close $channel
    exit 0
}

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------

# OpenSTA counts a -max budget from the late arrival at its reference pin
# and a -min budget from the early one. Registers with the same mean arrival
# differ in the spread between the two by a few ps, so the register named
# here is the one whose early and late arrivals come closest, at both
# corners, to those of the register that at_mean_arrival takes at each
# corner.
load_lefs
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $views_dir/rdo_top.v
link_design $design_top

set corners {ss ff}
set tables [dict create]
foreach corner $corners {
    set channel [open [arrival_file $corner]]
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            reference {
                lassign $line - clock pin mean
                dict set tables $corner reference $clock [list $pin $mean]
            }
            arrival {
                lassign $line - clock pin early late
                dict set tables $corner arrival $clock $pin [list $early $late]
            }
        }
    }
    close $channel
}

set references [dict create]
dict for {clock entry} [dict get $tables ss reference] {
    set targets [dict create]
    foreach corner $corners {
        lassign [dict get $tables $corner reference $clock] pick mean
        dict set targets $corner [dict get $tables $corner arrival $clock $pick]
        dict set references $clock $corner [list $mean $pick {*}[dict get $targets $corner]]
    }
    set best ""
    set best_gap 1e9
    foreach pin [lsort [dict keys [dict get $tables ss arrival $clock]]] {
        set gap 0.0
        foreach corner $corners {
            if {![dict exists $tables $corner arrival $clock $pin]} {
                set gap 1e9
                break
            }
            foreach value [dict get $tables $corner arrival $clock $pin] target [dict get $targets $corner] {
                set gap [expr {max($gap, abs($value - $target))}]
            }
        }
        if {$gap < $best_gap} {
            set best $pin
            set best_gap $gap
        }
    }
    dict set references $clock pin $best
    dict set references $clock gap $best_gap
    foreach corner $corners {
        dict set references $clock $corner [concat [dict get $references $clock $corner] \
            [dict get $tables $corner arrival $clock $best]]
    }
    puts [format "Reference        %-8s %s, within %.2f ps of the sign-off references" $clock $best $best_gap]
}

# -----------------------------------------------------------------------------
# Recorded constraints
# -----------------------------------------------------------------------------

# The project's file is run in an interpreter of its own, in which every SDC
# command is written down with its words as they stand after Tcl has
# substituted variables and expressions. Object queries stay queries. The
# sign-off's SDC procedures are not read: at_mean_arrival gives the
# reference register.
set signoff_procedures /opt/signoff/sdc.tcl
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    get_lib_pins all_inputs all_outputs all_clocks all_registers}

proc query_word {query args} {
    set token "\x01[dict size $::query_texts]\x01"
    dict set ::query_texts $token [list $query {*}$args]
    return $token
}

proc reference_words {clock} {
    return [list -clock $clock -reference_pin \
        [query_word get_pins [dict get $::references $clock pin]]]
}

# A bare bus index such as scan_in[8] runs [8] as a command, which OpenSTA
# answers with the index itself.
proc sdc_command {args} {
    if {[regexp {^\d+$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
    }
    lappend ::sdc_commands $args
    return ""
}

proc refused {name args} {
    error "$name has no stand-alone form"
}

proc sourced {interpreter file} {
    if {[file normalize $file] eq [file normalize $::signoff_procedures]} {
        return
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    $interpreter eval $text
}

proc word_text {word} {
    if {[dict exists $::query_texts $word]} {
        return "\[[command_text [dict get $::query_texts $word]]\]"
    }
    if {[string first \x01 $word] < 0} {
        return [list $word]
    }
    set parts [lmap element $word {
        if {![dict exists $::query_texts $element]} {
            error "an SDC word mixes an object query with other text: $word"
        }
        word_text $element
    }]
    return "\[concat [join $parts]\]"
}

proc command_text {words} {
    return [join [concat [list [lindex $words 0]] [lmap word [lrange $words 1 end] {word_text $word}]]]
}

proc record_sdc {file} {
    set ::query_texts [dict create]
    set ::sdc_commands {}
    set interpreter [interp create]
    $interpreter eval {set ::clock_tree_built 1}
    foreach query $::object_queries {
        $interpreter alias $query query_word $query
    }
    $interpreter alias at_mean_arrival    reference_words
    $interpreter alias mean_clock_arrival refused mean_clock_arrival
    $interpreter alias source             sourced $interpreter
    $interpreter alias unknown            sdc_command
    sourced $interpreter $file
    interp delete $interpreter
    return $::sdc_commands
}

proc budget_notes {} {
    set lines {}
    dict for {clock entry} $::references {
        lappend lines "#   $clock: [dict get $entry pin]"
        foreach corner $::corners {
            lassign [dict get $entry $corner] mean pick pick_early pick_late early late
            lappend lines [format "#     %s  mean %6.1f ps, reference %6.1f to %6.1f ps (sign-off's register %6.1f to %6.1f ps)" \
                [string toupper $corner] $mean $early $late $pick_early $pick_late]
        }
    }
    return $lines
}

proc write_sdc_file {file title source commands} {
    set channel [open $file w]
    puts $channel "# $title"
    puts $channel "# Written from $source by flow/views_sdc.tcl. It stands alone."
    puts $channel "# Times in ps and loads in fF, the units of the ASAP7 Liberty files."
    puts $channel "#"
    puts $channel "# Port budgets count from the mean clock arrival at the registers of the"
    puts $channel "# clock. A reference register stands for it: -max counts from its late"
    puts $channel "# arrival and -min from its early one. Early and late arrivals at the"
    puts $channel "# final layout, and those of the register that sign-off takes at each"
    puts $channel "# corner:"
    foreach line [budget_notes] {
        puts $channel $line
    }
    puts $channel ""
    foreach words $commands {
        puts $channel [command_text $words]
    }
    close $channel
}

# Ports that a recorded query names, evaluated in this session.
proc query_ports {word} {
    return [lmap port [eval [command_text [list concat $word]]] {get_name $port}]
}

# Port names with whole buses folded to NAME[*].
proc port_patterns {names} {
    set buses [dict create]
    set patterns {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict lappend buses $bus $name
        } else {
            lappend patterns $name
        }
    }
    dict for {bus bits} $buses {
        if {[llength $bits] == [llength [get_ports $bus\[*\]]]} {
            lappend patterns "$bus\[*\]"
        } else {
            lappend patterns {*}$bits
        }
    }
    return [lsort $patterns]
}

# -----------------------------------------------------------------------------
# Constraints of each mode
# -----------------------------------------------------------------------------

foreach {mode file} [list func $sdc_func shift $sdc_shift] {
    set commands [record_sdc $file]
    write_sdc_file $views_dir/rdo_top_$mode.sdc "rdo_top_$mode.sdc    $mode mode constraints of rdo_top" \
        $file $commands
    puts "Constraints      rdo_top_$mode.sdc: [llength $commands] commands from $file"
}

# The timing models are written from the functional constraints without a
# driving cell on the clock ports, since a model can count that cell's
# delay into every arc that a clock starts.
set commands [record_sdc $sdc_func]
set clock_ports {}
foreach words $commands {
    if {[lindex $words 0] eq "create_clock"} {
        lappend clock_ports {*}[query_ports [lindex $words end]]
    }
}
set model_commands {}
foreach words $commands {
    if {[lindex $words 0] eq "set_driving_cell"} {
        set ports {}
        foreach port [query_ports [lindex $words end]] {
            if {$port ni $clock_ports} {
                lappend ports $port
            }
        }
        lset words end [query_word get_ports [port_patterns $ports]]
    }
    lappend model_commands $words
}
write_sdc_file $views_dir/rdo_top_func_model.sdc \
    "rdo_top_func_model.sdc    Functional constraints of the timing models" \
    $sdc_func $model_commands
puts "Constraints      rdo_top_func_model.sdc: no driving cell on [join $clock_ports {, }]"
