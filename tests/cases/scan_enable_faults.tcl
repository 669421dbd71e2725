# =============================================================================
# scan_enable_faults.tcl    Late scan enable for the scan enable check
# =============================================================================

# scan_en too late for the shift period
set_input_delay -clock clk -max 9500 [get_ports scan_en]

# One scan flop off the tree
set flop [lindex [get_cells -hierarchical -filter "ref_name =~ SDF*"] 0]
set pin  [[ord::get_db_block] findITerm "[get_full_name $flop]/SE"]
$pin disconnect
