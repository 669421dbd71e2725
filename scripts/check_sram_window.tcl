# ============================================================================
# check_sram_window.tcl    SRAM clock window on sign-off's parasitics
# ============================================================================

source flow/settings.tcl
set_thread_count 4

set sram_count   20

# Faults are kept as {item text}. A bad input lists the items that it
# spoils in fault_items, and the verdict then says whether exactly those
# items failed.
set faults {}
proc fault {item text} {
    lappend ::faults [list $item $text]
}

proc verdict_exit {} {
    foreach fault $::faults {
        puts "FAIL  [lindex $fault 1]"
    }
    if {[info exists ::fault_items]} {
        set failed  [lsort -unique [lmap fault $::faults {lindex $fault 0}]]
        set spoiled [lsort -unique $::fault_items]
        if {$failed eq $spoiled} {
            puts "Bad input: failed on exactly its spoiled items: [join $spoiled {, }]"
        } else {
            puts "Bad input: spoiled [join $spoiled {, }], failed [join $failed {, }]"
        }
    }
    if {[llength $::faults] > 0} {
        puts "sram window: FAIL"
        exit 1
    }
    puts "sram window: PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Sign-off's netlist and parasitics
# ----------------------------------------------------------------------------

foreach name {SRAM_WINDOW_NETLIST SRAM_WINDOW_SPEF_SS SRAM_WINDOW_SPEF_FF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fault files "files: $name is not set"
    } elseif {![file exists $::env($name)]} {
        fault files "files: $::env($name) not found"
    }
}
if {[llength $faults] > 0} {
    puts "SRAM clock window not timed"
    verdict_exit
}
set netlist $::env(SRAM_WINDOW_NETLIST)
set corner_spefs [dict create ss $::env(SRAM_WINDOW_SPEF_SS) ff $::env(SRAM_WINDOW_SPEF_FF)]

load_lefs
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top

# Both corners share the session, each scene with its own parasitics. The
# scenes are defined before the parasitics are read, because a scene
# defined after read_spef is timed without them.
foreach corner {ss ff} {
    read_sdc -mode func_$corner $sdc_func
    define_scene func_$corner -mode func_$corner -liberty [scene_libs func_$corner]
}
set spef_messages ""
dict for {corner spef} $corner_spefs {
    with_output_to_variable messages {
        read_spef -corner func_$corner $spef
    }
    puts -nonewline $messages
    append spef_messages $messages
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# The timer reads parasitics of another layout with warnings only, and times
# the nets that they miss without wire.
set spef_warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $spef_messages]
if {[llength $spef_warnings] > 0} {
    fault annotation "annotation: [llength $spef_warnings] warnings while reading the parasitics, first: [lindex $spef_warnings 0]"
}

set connected [dict create]
foreach net [get_nets -hierarchical *] {
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] >= 2} {
        dict set connected [get_full_name $net] 1
    }
}
if {[dict size $connected] == 0} {
    fault annotation "annotation: no net with two or more pins in $netlist"
}

# The timer's report covers the parasitics read first, those of SS. The FF
# file must hold parasitics of the same nets, unless it is the same file.
with_output_to_variable annotation_text {
    report_parasitic_annotation -report_unannotated
}
set section ""
set bare    {}
foreach line [split $annotation_text \n] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers\.$} $name -> section]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$section eq "" || [llength $driver] != 1} {
        fault annotation "annotation: line not understood: $line"
        continue
    }

    # An open output, as a spare cell's, has no net to name.
    set net_name ""
    catch {set net_name [get_full_name [get_nets -quiet -of_objects $driver]]}
    if {$section ne "unannotated" || ($net_name ne "" && [dict exists $connected $net_name])} {
        lappend bare [get_full_name $driver]
    }
}
if {$section eq ""} {
    fault annotation "annotation: the timer's report gives no count of unannotated drivers"
}

proc spef_nets {file} {
    set names [dict create]
    set nets  [dict create]
    foreach line [split [exec grep -E {^\*(D_NET |[0-9]+ )} $file] \n] {
        if {[regexp {^\*D_NET (\S+)} $line -> key]} {
            dict set nets [expr {[dict exists $names $key] ? [dict get $names $key] : $key}] 1
        } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
            dict set names $key $name
        }
    }
    return $nets
}
lassign [dict values $corner_spefs] ss_spef ff_spef
if {[lindex [exec sha256sum $ss_spef] 0] ne [lindex [exec sha256sum $ff_spef] 0]} {
    set ff_nets [spef_nets $ff_spef]
    set missing {}
    foreach net [dict keys [spef_nets $ss_spef]] {
        if {![dict exists $ff_nets $net]} {
            lappend missing $net
        }
    }
    if {[llength $missing] > 0} {
        fault annotation "annotation: [llength $missing] nets of $ss_spef lack parasitics in $ff_spef,\
            first [join [lrange $missing 0 4] {, }]"
    }
}
if {[llength $bare] > 0} {
    fault annotation "annotation: [llength $bare] drivers with loads lack parasitics at SS, first [join [lrange $bare 0 4] {, }]"
}

set ::clock_tree_built 1
foreach corner {ss ff} {
    read_sdc -mode func_$corner $sdc_func
}

set srams {}
foreach master $sram_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        lappend srams [list [get_full_name $cell] [get_pins -of_objects $cell -filter "name == clk"]]
    }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != $sram_count} {
    fault srams "srams: [llength $srams] instances of $sram_masters, expected $sram_count"
}
if {[llength $srams] == 0} {
    puts "SRAM clock window not timed"
    verdict_exit
}

if {[llength $faults] > 0} {
    puts "SRAM clock window not timed"
    verdict_exit
}

# ----------------------------------------------------------------------------
# Window of each SRAM
# ----------------------------------------------------------------------------

# Port registers of an SRAM, its leads over the earliest and the latest of
# them at SS and FF, and how far its clock pin lies ahead of the latest
# flop at SS. The bad inputs take their figures from here too.
proc sram_window_figures {clock_pin latest} {
    set registers [sram_port_registers $clock_pin]
    set leads {}
    foreach corner {ss ff} {
        set own [late_arrival_of $clock_pin clk $corner]
        set arrivals [lmap pin $registers {late_arrival_of $pin clk $corner}]
        lappend leads [expr {[tcl::mathfunc::min {*}$arrivals] - $own}] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - $own}]
    }
    return [dict create registers [llength $registers] leads $leads lead_ff [lindex $leads 2] \
        ahead [expr {$latest - [late_arrival_of $clock_pin clk ss]}]]
}

if {[info exists ::env(FAULTS)]} {
    source $::env(FAULTS)
}

# The latest flop comes from the flow's own procedure, which leaves the
# SRAMs out by their masters and stops when it finds no flop.
puts "SRAM clock window of $netlist with [dict get $corner_spefs ss] at SS and [dict get $corner_spefs ff] at FF"
if {[catch {latest_flop_arrival} latest]} {
    fault registers "registers: $latest"
    verdict_exit
}

set lines [list [format "%-40s %9s %6s %6s %6s %6s %6s  %s" SRAM Registers "SS e" "SS l" "FF e" "FF l" Ahead Window]]
set inside 0
foreach entry $srams {
    lassign $entry name clock_pin
    if {[catch {sram_window_figures $clock_pin $latest} figures]} {
        fault "$name timing" "$name: $figures"
        lappend lines [format "%-40s %9s %6s %6s %6s %6s %6s  %s" $name - - - - - - untimed]
        continue
    }
    set outside 0
    if {[dict get $figures lead_ff] < $sram_lead_ff_min} {
        fault "$name lead" [format "%s: lead %.1f ps at FF over the earliest port register, at least %.1f ps" \
            $name [dict get $figures lead_ff] $sram_lead_ff_min]
        incr outside
    }
    if {[dict get $figures ahead] > $sram_skew_ss_max} {
        fault "$name ahead" [format "%s: %.1f ps ahead of the latest flop at SS, at most %.1f ps" \
            $name [dict get $figures ahead] $sram_skew_ss_max]
        incr outside
    }
    if {$outside == 0} {
        incr inside
    }
    lappend lines [format "%-40s %9d %6.1f %6.1f %6.1f %6.1f %6.1f  %s" $name [dict get $figures registers] \
        {*}[dict get $figures leads] [dict get $figures ahead] [expr {$outside ? "OUTSIDE" : "in"}]]
}

puts [format "Latest flop of clk at SS: %.1f ps" $latest]
foreach line $lines {
    puts $line
}
puts [format "%d of %d SRAMs in the window: lead at least %.1f ps at FF over the earliest port register,\
    at most %.1f ps ahead of the latest flop at SS" $inside [llength $srams] $sram_lead_ff_min $sram_skew_ss_max]
verdict_exit
