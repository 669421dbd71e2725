# ============================================================================
# scan_chains.tcl    Clock of each scan chain
# ============================================================================

# Chain N runs from scan_in[N] to scan_out[N] on the clock at index N. The
# constraints and the scan stage both read this list, and no chain mixes
# clocks.
set scan_chain_clocks {clk clk clk clk clk clk clk clk apb_clk}

set scan_inputs  [dict create]
set scan_outputs [dict create]
set chain 0
foreach clock $scan_chain_clocks {
    dict lappend scan_inputs  $clock "scan_in\[$chain\]"
    dict lappend scan_outputs $clock "scan_out\[$chain\]"
    incr chain
}
