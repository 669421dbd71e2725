# ============================================================================
# views_netlist_faults.tcl    Supply netlist spoiled for its check's test
# ============================================================================

# Deliberate bad input: tclsh views_netlist_faults.tcl GOOD.v BAD.v writes a
# copy of the supply netlist in which the SRAM fakeram7_128x64 is missing,
# the first scan flop has lost its VSS pin, and the first inverter takes its
# input from another net. check_views_netlist.tcl must fail on all three.

lassign $argv good bad

set channel [open $good]
set text [read $channel]
close $channel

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

set channel [open $bad w]
puts -nonewline $channel [join [lmap statement $statements {expr {$statement eq "" ? [continue] : $statement}}] ";"]
close $channel
