# ============================================================================
# sram_window_no_flop.tcl    Clock stopped at its port, for the window check
# ============================================================================

set clock_ports [get_property [get_clocks clk] sources]
if {[llength $clock_ports] != 1} {
    error "sram window fault: clk has [llength $clock_ports] sources"
}

# No flop clocked, so the flow's latest flop search finds none
foreach corner {ss ff} {
    set_mode func_$corner
    set_case_analysis 0 $clock_ports
}
puts "sram window fault: [get_full_name $clock_ports] held at 0"

# Item that the check must fail on
set fault_items registers
