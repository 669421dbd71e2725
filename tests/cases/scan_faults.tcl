# ============================================================================
# scan_faults.tcl    Scan chain spoiled for the shift test
# ============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    return [next_scan_input [$output getNet]]
                }
            }
        }
    }
    return NULL
}

# Hundredth flop of chain 5
set net [[$block findBTerm {scan_in[5]}] getNet]
for {set k 0} {$k < 100} {incr k} {
    set input [next_scan_input $net]
    if {$input eq "NULL"} {
        error "scan fault: chain 5 ends after $k flops"
    }
    set flop [$input getInst]
    set net  [[$flop findITerm QN] getNet]
}
set successor [next_scan_input $net]
if {$successor eq "NULL"} {
    error "scan fault: [$flop getName] has no successor on chain 5"
}

# Successor takes its scan input
set bypass [[$flop findITerm SI] getNet]
$successor disconnect
$successor connect $bypass
puts "scan fault: [$flop getName] left out of chain 5"

write_verilog $::env(FAULT_NETLIST)
