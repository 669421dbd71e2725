# ============================================================================
# sram_hold_faults_spef.tcl    Parasitics without some nets
# ============================================================================

# Deliberate bad input: tclsh sram_hold_faults_spef.tcl GOOD.spef BAD.spef
# writes a copy of the parasitics without every 100th net, as the file of a
# layout whose nets differ from the netlist's would leave them. The timer
# reads it without a word and times those nets without wire, so
# check_sram_hold.tcl must fail on the annotation.

lassign $argv good bad

set input  [open $good]
set output [open $bad w]
set count   0
set dropped 0
set skip    0
while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set skip [expr {[incr count] % 100 == 0}]
        incr dropped $skip
    }
    if {!$skip} {
        puts $output $line
    }
    if {$skip && [string match {\*END*} $line]} {
        set skip 0
    }
}
close $input
close $output
if {$dropped == 0} {
    error "sram hold fault: no net dropped from $good"
}
puts "sram hold fault: $dropped of $count nets left out of $bad"
