# ============================================================================
# check_sram_hold.tcl    SRAM input hold at FF in both modes
# ============================================================================

source flow/settings.tcl
set_thread_count 4

# The SRAM views are typical only, so their inputs must hold by a margin.
set hold_limit    10.0   ;# ps at FF
set sram_masters  {fakeram_256x64 fakeram7_128x64}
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
read_spef $spef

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
foreach line $lines {
    puts $line
}
verdict_exit
