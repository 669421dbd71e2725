# ============================================================================
# views_sdc_faults.tcl    Hand-off constraints spoiled for their check's test
# ============================================================================

lassign $argv good bad

set input  [open $good]
set output [open $bad w]
set edits 0
while {[gets $input line] >= 0} {
    # Input budget 470 ps for 450
    if {[string match "set_input_delay -clock clk *-max 450 *" $line]} {
        set line [string map {"-max 450 " "-max 470 "} $line]
        incr edits
    }
    # Outputs without reference register, whose pin is written with or
    # without braces; only a line that changed counts as an edit
    if {[string match "set_output_delay -clock clk -reference_pin *" $line]} {
        incr edits [regsub { -reference_pin \[get_pins (\{[^\}]*\}|[^\]\s]+)\]} $line "" line]
    }
    puts $output $line
}
close $input
close $output
if {$edits != 3} {
    error "made $edits edits in $good, not 3"
}
