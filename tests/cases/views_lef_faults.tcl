# ============================================================================
# views_lef_faults.tcl    Abstract spoiled for the abstract check's test
# ============================================================================

# Deliberate bad input: tclsh views_lef_faults.tcl GOOD.lef BAD.lef writes a
# copy of the abstract in which m_dec_tvalid has moved to the west edge,
# s_pln_tvalid lies on M5, and VSS has lost its M8 straps.
# check_views_lef.tcl must fail on the copy for each of the three.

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
        if {$pin eq "s_pln_tvalid"} {
            set line [string map [list "LAYER $layer" "LAYER M5"] $line]
        }
        if {$pin eq "VSS" && $layer eq "M8"} {
            continue
        }
    }
    if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x0 y0 x1 y1 end]} {
        if {$pin eq "VSS" && $layer eq "M8"} {
            continue
        }
        if {$pin eq "m_dec_tvalid"} {
            set line "${head}0 $y0 [format %.3f [expr {$x1 - $x0}]] $y1$end"
        }
    }
    puts $output $line
}
close $input
close $output
