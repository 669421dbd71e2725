# ============================================================================
# views_spef_faults.tcl    Parasitics spoiled for the parasitics check's test
# ============================================================================

# Deliberate bad input: tclsh views_spef_faults.tcl GOOD.spef BAD.spef writes
# a copy of the parasitics without every 50th net, as a file cut short or
# written from part of the design would be. check_views_spef.tcl must find
# loaded nets without parasitics, and the copy apart from the other corner.

lassign $argv good bad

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
