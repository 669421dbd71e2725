# =============================================================================
# scan_enable_faults_apb.tcl    Late apb_clk for the scan enable check
# =============================================================================

# Deliberate bad input: the root buffer of apb_clk is swapped for the delay
# cell HB4xp67, so the chain on apb_clk is clocked later than scan_en, at
# 200 ps after the edge before, can still change. check_scan_enable.tcl
# must fail on the hold of that chain alone.

set root_net [get_nets -of_objects [get_ports apb_clk]]
set root     [get_cells -of_objects [get_pins -of_objects $root_net -filter "direction == input"]]
if {[llength $root] != 1} {
    error "scan enable fault: apb_clk drives [llength $root] cells, expected its root buffer alone"
}
set master [get_property $root ref_name]
replace_cell $root HB4xp67_ASAP7_75t_L
puts "scan enable fault: [get_full_name $root] $master -> HB4xp67_ASAP7_75t_L, root of apb_clk"
