# ============================================================================
# sram_window_faults.tcl    One SRAM clocked late, for the window check
# ============================================================================

# Deliberate bad input: the clock driver of bank 5 is swapped for the delay
# cell HB4xp67. Its clock pin then comes after its port registers at FF
# instead of leading them by the 21 ps that the window asks, so
# check_sram_window.tcl must fail on the lead of this SRAM alone.

set late_sram u_plane_write.g_bank[5].u_bank.u_ram

set cell [get_cells -quiet $late_sram]
if {[llength $cell] != 1} {
    error "sram window fault: $late_sram not found"
}
set clock_net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == clk"]]
set driver    [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
set master    [get_property $driver ref_name]

# The flow marks the SRAM clock drivers dont_touch.
[[ord::get_db_block] findInst [get_full_name $driver]] setDoNotTouch 0
replace_cell $driver HB4xp67_ASAP7_75t_L
puts "sram window fault: [get_full_name $driver] $master -> HB4xp67_ASAP7_75t_L, clock of $late_sram"
