# ============================================================================
# views_spef_faults.tcl    Parasitics spoiled for the parasitics check's test
# ============================================================================

lassign $argv good bad

# Every 50th net left out
set input  [open $good]
set output [open $bad w]
set count 0
set skip 0
while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set skip [expr {[incr count] % 50 == 0}]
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
