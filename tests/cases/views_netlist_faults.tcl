# ============================================================================
# views_netlist_faults.tcl    Supply netlist spoiled for its check's test
# ============================================================================

lassign $argv good bad

set channel [open $good]
set text [read $channel]
close $channel

# First SRAM, scan flop and inverter
set statements [split $text ";"]
set done {}
set index 0
foreach statement $statements {
    set words [regexp -inline -all {\S+} [string range $statement 0 200]]
    set master [lindex $words 0]
    if {$master eq "fakeram7_128x64" && "sram" ni $done} {
        lset statements $index ""
        lappend done sram
    } elseif {[string match SDFHx1_* $master] && "flop" ni $done} {
        lset statements $index [regsub {,\s*\.VSS\(VSS\)} $statement ""]
        lappend done flop
    } elseif {[string match INVx1_* $master] && "inverter" ni $done} {
        lset statements $index [regsub {\.A\([^()]*\)} $statement ".A(VDD)"]
        lappend done inverter
    }
    incr index
}
if {[llength $done] != 3} {
    error "found only [join $done {, }] to spoil in $good"
}

set kept {}
foreach statement $statements {
    if {$statement ne ""} {
        lappend kept $statement
    }
}
set channel [open $bad w]
puts -nonewline $channel [join $kept ";"]
close $channel
