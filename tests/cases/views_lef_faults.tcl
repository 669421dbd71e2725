# ============================================================================
# views_lef_faults.tcl    Abstract spoiled for the abstract check's test
# ============================================================================

lassign $argv good bad

set input  [open $good]
set output [open $bad w]
set pin   ""
set layer ""
while {[gets $input line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^  END (\S+)} $line]} {
        set pin ""
    }
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        # s_pln_tvalid onto M5
        if {$pin eq "s_pln_tvalid"} {
            set line [string map [list "LAYER $layer" "LAYER M5"] $line]
        }
        # VSS without M8 straps
        if {$pin eq "VSS" && $layer eq "M8"} {
            continue
        }
    }
    if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x0 y0 x1 y1 end]} {
        if {$pin eq "VSS" && $layer eq "M8"} {
            continue
        }
        # m_dec_tvalid onto the west edge
        if {$pin eq "m_dec_tvalid"} {
            set line "${head}0 $y0 [format %.3f [expr {$x1 - $x0}]] $y1$end"
        }
    }
    puts $output $line
}
close $input
close $output
