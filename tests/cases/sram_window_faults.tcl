# ============================================================================
# sram_window_faults.tcl    One SRAM clocked late, for the window check
# ============================================================================

# Deliberate bad input: of the SRAMs inside the window, the one with the
# least lead at FF over its earliest port register gets the delay cell
# HB4xp67 for its clock driver. Its clock pin then comes after its port
# registers at FF, so check_sram_window.tcl must fail on the lead of this
# SRAM, and on nothing that it did not fail on before.

set late_sram ""
foreach master $sram_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
        set own [late_arrival_of $clock_pin clk ff]
        set lead [tcl::mathfunc::min {*}[lmap pin [sram_port_registers $clock_pin] {late_arrival_of $pin clk ff}]]
        set lead [expr {$lead - $own}]
        if {$lead >= $sram_lead_ff_min && ($late_sram eq "" || $lead < $least)} {
            set late_sram [get_full_name $cell]
            set least $lead
            set late_pin $clock_pin
        }
    }
}
if {$late_sram eq ""} {
    error "sram window fault: no SRAM inside the window"
}

set clock_net [get_nets -of_objects $late_pin]
set driver    [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
set master    [get_property $driver ref_name]
replace_cell $driver HB4xp67_ASAP7_75t_L
puts [format "sram window fault: %s %s -> HB4xp67_ASAP7_75t_L, clock of %s, lead %.1f ps at FF before" \
    [get_full_name $driver] $master $late_sram $least]
