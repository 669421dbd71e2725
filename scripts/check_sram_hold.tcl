# ============================================================================
# check_sram_hold.tcl    SRAM input hold at FF in both modes
# ============================================================================

source flow/settings.tcl
set_thread_count 4

# The SRAM views are typical only, so their inputs must hold by a margin.
set hold_limit    10.0   ;# ps at FF
set sram_count    20
set modes         {func shift}

set faults {}
proc verdict_exit {} {
    foreach fault $::faults {
        puts "FAIL  $fault"
    }
    if {[llength $::faults] > 0} {
        puts "sram hold: FAIL at ff"
        exit 1
    }
    puts "sram hold: PASS at ff"
    exit 0
}

# ----------------------------------------------------------------------------
# Sign-off's netlist and parasitics
# ----------------------------------------------------------------------------

foreach name {SRAM_HOLD_NETLIST SRAM_HOLD_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend faults "files: $name is not set"
    } elseif {![file exists $::env($name)]} {
        lappend faults "files: $::env($name) not found"
    }
}
if {[llength $faults] > 0} {
    puts "SRAM input hold not timed"
    verdict_exit
}
set netlist $::env(SRAM_HOLD_NETLIST)
set spef    $::env(SRAM_HOLD_SPEF)

load_lefs
foreach lib $fast_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top

# The scenes are defined before the parasitics are read, because a scene
# defined after read_spef is timed without them.
set sdc_files [dict create func $sdc_func shift $sdc_shift]
foreach mode $modes {
    read_sdc -mode $mode [dict get $sdc_files $mode]
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
with_output_to_variable spef_messages {
    read_spef $spef
}
puts -nonewline $spef_messages

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# The timer reads parasitics of another layout with warnings only, and times
# the nets that they miss without wire. Every net with two or more pins must
# therefore be annotated in full, and the file must name no net or pin that
# the netlist lacks.
set spef_warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $spef_messages]
if {[llength $spef_warnings] > 0} {
    lappend faults "annotation: [llength $spef_warnings] warnings while reading $spef, first: [lindex $spef_warnings 0]"
}

set connected [dict create]
foreach net [get_nets -hierarchical *] {
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] >= 2} {
        dict set connected [get_full_name $net] 1
    }
}

# Drivers of nets with a single pin, such as unused SRAM outputs and ports,
# are listed too and pass.
with_output_to_variable annotation_text {
    report_parasitic_annotation -report_unannotated
}
set section  ""
set counted  [dict create]
set listed   [dict create unannotated 0 partial 0]
set bare     {}
set unloaded 0
foreach line [split $annotation_text \n] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $name -> count kind]} {
        set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
        dict set counted $section $count
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$section eq "" || [llength $driver] != 1} {
        lappend faults "annotation: line not understood: $line"
        continue
    }
    dict incr listed $section

    # An open output, as a spare cell's, has no net to name.
    set net_name ""
    catch {set net_name [get_full_name [get_nets -quiet -of_objects $driver]]}
    if {$section eq "partial" || ($net_name ne "" && [dict exists $connected $net_name])} {
        lappend bare [get_full_name $driver]
    } else {
        incr unloaded
    }
}
foreach section {unannotated partial} {
    if {![dict exists $counted $section]} {
        lappend faults "annotation: the report gives no count of $section drivers"
    } elseif {[dict get $counted $section] != [dict get $listed $section]} {
        lappend faults "annotation: the report counts [dict get $counted $section] $section drivers and lists [dict get $listed $section]"
    }
}
set annotated [expr {[dict size $connected] - [llength $bare]}]
if {[dict size $connected] == 0} {
    lappend faults "annotation: no net with two or more pins in $netlist"
}
if {[llength $bare] > 0} {
    lappend faults "annotation: [llength $bare] of [dict size $connected] nets with two or more pins lack parasitics,\
        first [join [lrange $bare 0 4] {, }]"
}
set annotation_line [format "Annotation: %d of %d nets with two or more pins annotated, %d drivers without a load left out" \
    $annotated [dict size $connected] $unloaded]

# The constraints again, now with the clocks propagated, so that the port
# budgets count from the arrivals of this netlist.
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode [dict get $sdc_files $mode]
}

if {[info exists ::env(FAULTS)]} {
    source $::env(FAULTS)
}

# ----------------------------------------------------------------------------
# Worst hold at the inputs of each SRAM
# ----------------------------------------------------------------------------

set srams {}
foreach master $sram_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        lappend srams [list [get_full_name $cell] $cell]
    }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != $sram_count} {
    lappend faults "srams: [llength $srams] instances of $sram_masters, expected $sram_count"
}

set lines [list [format "%-40s %-16s %9s %9s  %s" SRAM Master "Func ps" "Shift ps" "Worst pin"]]
foreach entry $srams {
    lassign $entry name cell
    set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
    set worst  {}
    set least  ""
    set least_pin -
    foreach mode $modes {
        set slack ""
        foreach path [find_timing_paths -to $inputs -path_delay min -scenes ${mode}_ff \
                -group_path_count 1 -endpoint_path_count 1] {
            if {$slack eq "" || [get_property $path slack] < $slack} {
                set slack [get_property $path slack]
                set pin [get_property $path endpoint]
            }
        }
        if {$slack eq ""} {
            lappend faults "$name: no timed hold path in $mode mode"
            lappend worst untimed
            continue
        }
        lappend worst [format %.1f $slack]
        if {$least eq "" || $slack < $least} {
            set least $slack
            set least_pin [get_property $pin lib_pin_name]
        }
        if {$slack < $hold_limit} {
            lappend faults [format "%s: hold %.1f ps at %s in %s mode, limit %.1f ps" \
                $name $slack [get_full_name $pin] $mode $hold_limit]
        }
    }
    lappend lines [format "%-40s %-16s %9s %9s  %s" $name [get_property $cell ref_name] {*}$worst $least_pin]
}

puts "SRAM input hold of $netlist with $spef at FF, limit $hold_limit ps"
puts $annotation_line
foreach line $lines {
    puts $line
}
verdict_exit
