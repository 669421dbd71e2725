# ============================================================================
# sram_hold_faults.tcl    Two SRAMs clocked late, for the SRAM hold check
# ============================================================================

# One SRAM of each master
set late_srams {u_org_path.u_ram.u_ram u_plane_write.g_bank[14].u_bank.u_ram}
set spoiled 0

# Delay cell as clock driver
# It clocks the SRAM about 100 ps later at FF, beyond any hold slack left.
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    if {[get_full_name $cell] ni $late_srams} {
        continue
    }
    set clock_net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == clk"]]
    set driver    [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
    set master    [get_property $driver ref_name]
    replace_cell $driver HB4xp67_ASAP7_75t_L
    puts "sram hold fault: [get_full_name $driver] $master -> HB4xp67_ASAP7_75t_L, clock of [get_full_name $cell]"
    incr spoiled
}
if {$spoiled != [llength $late_srams]} {
    error "sram hold fault: $spoiled of [llength $late_srams] SRAMs found"
}
