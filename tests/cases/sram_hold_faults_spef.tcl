# ============================================================================
# sram_hold_faults_spef.tcl    Parasitics without some nets
# ============================================================================

lassign $argv good bad

# Every 100th net left out
# The timer reads such a file without a warning and times the missing nets
# without wire.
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
