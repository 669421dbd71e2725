# ============================================================================
# hold_correlation_faults.tcl    Sign-off timing tables with renamed endpoints
# ============================================================================

# Usage: tclsh hold_correlation_faults.tcl GOOD_RUN BAD_RUN

lassign $argv good bad

set renamed 0
foreach mode {func shift} {
    foreach corner {FF SS} {
        set folder [file join timing $mode $corner]
        file mkdir [file join $bad $folder]
        set input  [open [file join $good $folder sta.tsv]]
        set output [open [file join $bad $folder sta.tsv] w]
        set count 0
        while {[gets $input line] >= 0} {
            set fields [split $line \t]
            if {[lrange $fields 0 2] eq {slack min hold} && [incr count] % 500 == 0} {
                set end [lindex $fields 5]
                set slash [string last / $end]
                lset fields 5 "[string range $end 0 [expr {$slash - 1}]]_renamed[string range $end $slash end]"
                set line [join $fields \t]
                incr renamed
            }
            puts $output $line
        }
        close $input
        close $output
    }
}
if {$renamed == 0} {
    error "hold correlation fault: no hold endpoint renamed in $good"
}
puts "hold correlation fault: $renamed hold endpoints renamed in the tables of $bad"
