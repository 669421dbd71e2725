# =============================================================================
# scan_enable_faults.tcl    Late scan enable for the scan enable check
# =============================================================================

# Deliberate bad input: scan_en arrives 9.5 ns after the clock edge, so its
# tree cannot reach the scan muxes within the shift period, and a scan flop
# is cut off the tree. check_scan_enable.tcl must fail on both.

set_input_delay -clock clk -max 9500 [get_ports scan_en]

set flop [lindex [get_cells -hierarchical -filter "ref_name =~ SDF*"] 0]
set pin  [[ord::get_db_block] findITerm "[get_full_name $flop]/SE"]
$pin disconnect
