# ============================================================================
# sram_hold_faults_near.tcl    One SRAM held just short of the limit
# ============================================================================

# Deliberate bad input: the clock driver of bank 8, whose inputs hold by
# the least margin of the SRAMs, is sized down from BUFx6f to BUFx5. On
# run r11 this leaves its worst input 5.9 ps of hold at FF in both modes,
# above zero and under the 10 ps limit, so check_sram_hold.tcl must fail on
# this SRAM alone.

set near_sram u_plane_write.g_bank[8].u_bank.u_ram

set cell [get_cells -quiet $near_sram]
if {[llength $cell] != 1} {
    error "sram hold fault: $near_sram not found"
}
set clock_net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == clk"]]
set driver    [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
set master    [get_property $driver ref_name]
if {$master ne "BUFx6f_ASAP7_75t_L"} {
    error "sram hold fault: the clock driver of $near_sram is $master, not BUFx6f_ASAP7_75t_L"
}
replace_cell $driver BUFx5_ASAP7_75t_L
puts "sram hold fault: [get_full_name $driver] $master -> BUFx5_ASAP7_75t_L, clock of $near_sram"
