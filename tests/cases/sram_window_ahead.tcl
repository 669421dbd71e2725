# ============================================================================
# sram_window_ahead.tcl    One SRAM clocked slightly early, for the window check
# ============================================================================

# Place at SS 1 to 5 ps past its bound. A later latest flop would move every
# SRAM ahead at once, and the SRAMs furthest ahead lie within a few ps of
# each other, so one SRAM's own clock is made earlier instead.
set window_item  ahead
set window_range [list [expr {$sram_skew_ss_max + 1.0}] [expr {$sram_skew_ss_max + 5.0}]]

# Search of the late SRAM
source [file join [file dirname [info script]] sram_window_faults.tcl]
