# ============================================================================
# views_sdc_scan_faults.tcl    Shift constraints with scan_en held on the port
# ============================================================================

lassign $argv good bad

set input  [open $good]
set output [open $bad w]
set edits 0
while {[gets $input line] >= 0} {
    # scan_en held on the port, not on SE
    # The clock gates then pass no edge.
    if {[string match {set_case_analysis 1 \[get_pins *lib_pin_name == SE*} $line]} {
        set line "set_case_analysis 1 \[get_ports scan_en\]"
        incr edits
    }
    puts $output $line
}
close $input
close $output
if {$edits != 1} {
    error "made $edits edits in $good, not 1"
}
