# ============================================================================
# clock_margins.tcl    Clock uncertainties of both modes
# ============================================================================

# Read by both constraint files and by the flow, whose hold repair adds the
# SRAM margin to the hold uncertainty on the SRAM clock pins.

set clock_setup_uncertainty 30   ;# ps
set clock_hold_uncertainty  8    ;# ps
