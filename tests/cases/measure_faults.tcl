# ============================================================================
# measure_faults.tcl    Extra hold cells on the SRAM inputs
# ============================================================================

# Deliberate bad input: every cell that drives an SRAM input and is not yet
# a hold cell is marked as one, as hold repair marks the cells it inserts.
# The SRAM input class then holds far more cells than its goal, so
# measure_release.tcl must fail on that goal.

set marked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            set cell [$driver getInst]
            if {[$driver isOutputSignal] && ![[$cell getMaster] isBlock] && ![is_hold_cell $cell]} {
                odb::dbBoolProperty_create $cell hold_repair 1
                incr marked
            }
        }
    }
}
if {$marked == 0} {
    error "measure fault: no SRAM input driver found"
}
puts "measure fault: $marked drivers of SRAM inputs marked as hold cells"
