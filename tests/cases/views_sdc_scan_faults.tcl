# ============================================================================
# views_sdc_scan_faults.tcl    Shift constraints with scan_en held on the port
# ============================================================================

# Deliberate bad input: tclsh views_sdc_scan_faults.tcl GOOD.sdc BAD.sdc
# writes a copy of the shift constraints that holds scan_en at 1 on the port
# instead of on the scan flops' enables. The clock gates then pass no edge,
# and check_views_sdc.tcl must find the registers behind them unclocked.

lassign $argv good bad

set input  [open $good]
set output [open $bad w]
set edits 0
while {[gets $input line] >= 0} {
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
