# =============================================================================
# scan_enable_faults_apb.tcl    Late apb_clk for the scan enable check
# =============================================================================

# Delay cell at the apb_clk root
# The chain on apb_clk is then clocked after scan_en may change, 200 ps
# past the edge before, so only its hold fails.
set root_net [get_nets -of_objects [get_ports apb_clk]]
set root     [get_cells -of_objects [get_pins -of_objects $root_net -filter "direction == input"]]
if {[llength $root] != 1} {
    error "scan enable fault: apb_clk drives [llength $root] cells, expected its root buffer alone"
}
set master [get_property $root ref_name]

# Tree cells are kept untouched from the tree stage on.
[[ord::get_db_block] findInst [get_full_name $root]] setDoNotTouch 0
replace_cell $root HB4xp67_ASAP7_75t_L
puts "scan enable fault: [get_full_name $root] $master -> HB4xp67_ASAP7_75t_L, root of apb_clk"
