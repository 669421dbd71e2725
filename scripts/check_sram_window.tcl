# ============================================================================
# check_sram_window.tcl    SRAM clock window on the final extraction
# ============================================================================

source flow/settings.tcl
set_thread_count 4

set sram_count 20

set faults {}
proc verdict_exit {} {
    foreach fault $::faults {
        puts "FAIL  $fault"
    }
    if {[llength $::faults] > 0} {
        puts "sram window: FAIL"
        exit 1
    }
    puts "sram window: PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

foreach name {SRAM_WINDOW_DB SRAM_WINDOW_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend faults "files: $name is not set"
    } elseif {![file exists $::env($name)]} {
        lappend faults "files: $::env($name) not found"
    }
}
if {[llength $faults] > 0} {
    puts "SRAM clock window not timed"
    verdict_exit
}
set database $::env(SRAM_WINDOW_DB)
set spef     $::env(SRAM_WINDOW_SPEF)

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $database

# The scenes of the flow, defined before the parasitics are read, and their
# constraints read again once they are, with the clocks propagated.
foreach scene $scenes {
    read_sdc -mode $scene [scene_sdc $scene]
    define_scene $scene -mode $scene -liberty [scene_libs $scene]
}
with_output_to_variable spef_messages {
    read_spef $spef
}
puts -nonewline $spef_messages
set ::clock_tree_built 1
foreach scene $scenes {
    read_sdc -mode $scene [scene_sdc $scene]
}

if {[info exists ::env(FAULTS)]} {
    source $::env(FAULTS)
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Parasitics of another layout are read with warnings only, and leave
# drivers with loads unannotated.
set spef_warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $spef_messages]
if {[llength $spef_warnings] > 0} {
    lappend faults "annotation: [llength $spef_warnings] warnings while reading $spef, first: [lindex $spef_warnings 0]"
}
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
        lappend faults "annotation: line not understood: $line"
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$section ne "unannotated"
            || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] >= 2)} {
        lappend bare [get_full_name $driver]
    }
}
if {$section eq ""} {
    lappend faults "annotation: the timer's report gives no count of unannotated drivers"
}
if {[llength $bare] > 0} {
    lappend faults "annotation: [llength $bare] drivers with loads lack parasitics, first [join [lrange $bare 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Latest flop of clk at SS
# ----------------------------------------------------------------------------

# Taken as latest_flop_arrival does, but the SRAMs are told apart in the
# database: their views do not mark them as macros, so that proc counts a
# late SRAM clock pin as the latest flop, and it gives zero without flops.
set block [ord::get_db_block]
set flop_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![[$block findInst [get_full_name [get_cells -of_objects $pin]]] isBlock]} {
        lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
}
set flop_count [llength $flop_arrivals]
set latest [expr {$flop_count ? [tcl::mathfunc::max {*}$flop_arrivals] : 0.0}]
if {$flop_count == 0 || $latest <= 0.0} {
    lappend faults "registers: $flop_count flops of clk, latest arrival $latest ps at SS"
}

# ----------------------------------------------------------------------------
# Window of each SRAM
# ----------------------------------------------------------------------------

set srams {}
foreach clock_pin [sram_clock_pins] {
    lappend srams [list [get_full_name [get_cells -of_objects $clock_pin]] $clock_pin]
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != $sram_count} {
    lappend faults "srams: [llength $srams] SRAM clock pins, expected $sram_count"
}

set lines [list [format "%-40s %9s %6s %6s %6s %6s %6s  %s" SRAM Registers "SS e" "SS l" "FF e" "FF l" Ahead Window]]
set inside 0
foreach entry $srams {
    lassign $entry name clock_pin
    if {[catch {
        set registers [sram_port_registers $clock_pin]
        set leads {}
        foreach corner {ss ff} {
            set own [late_arrival_of $clock_pin clk $corner]
            set arrivals [lmap pin $registers {late_arrival_of $pin clk $corner}]
            lappend leads [expr {[tcl::mathfunc::min {*}$arrivals] - $own}] \
                [expr {[tcl::mathfunc::max {*}$arrivals] - $own}]
        }
        set ahead [expr {$latest - [late_arrival_of $clock_pin clk ss]}]
    } message]} {
        lappend faults "$name: $message"
        lappend lines [format "%-40s %9s %6s %6s %6s %6s %6s  %s" $name - - - - - - untimed]
        continue
    }
    set outside {}
    if {[lindex $leads 2] < $sram_lead_ff_min} {
        lappend outside [format "lead %.1f ps at FF over the earliest port register, at least %.1f ps" \
            [lindex $leads 2] $sram_lead_ff_min]
    }
    if {$ahead > $sram_skew_ss_max} {
        lappend outside [format "%.1f ps ahead of the latest flop at SS, at most %.1f ps" $ahead $sram_skew_ss_max]
    }
    foreach text $outside {
        lappend faults "$name: $text"
    }
    if {[llength $outside] == 0} {
        incr inside
    }
    lappend lines [format "%-40s %9d %6.1f %6.1f %6.1f %6.1f %6.1f  %s" $name [llength $registers] {*}$leads $ahead \
        [expr {[llength $outside] ? "OUTSIDE" : "in"}]]
}

puts "SRAM clock window of $database with $spef"
puts [format "Latest flop of clk at SS: %.1f ps over %d flops" $latest $flop_count]
foreach line $lines {
    puts $line
}
puts [format "%d of %d SRAMs in the window: lead at least %.1f ps at FF over the earliest port register,\
    at most %.1f ps ahead of the latest flop at SS" $inside [llength $srams] $sram_lead_ff_min $sram_skew_ss_max]
verdict_exit
