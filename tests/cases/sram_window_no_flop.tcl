# ============================================================================
# sram_window_no_flop.tcl    Clock stopped at its port, for the window check
# ============================================================================

# Deliberate bad input: the clock port of clk is held at 0, so that no
# register is clocked by clk. The search for the latest flop then finds
# none, and check_sram_window.tcl must fail on that alone.

set clock_ports [get_property [get_clocks clk] sources]
if {[llength $clock_ports] != 1} {
    error "sram window fault: clk has [llength $clock_ports] sources"
}
foreach corner {ss ff} {
    set_mode func_$corner
    set_case_analysis 0 $clock_ports
}
puts "sram window fault: [get_full_name $clock_ports] held at 0"
