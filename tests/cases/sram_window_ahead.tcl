# ============================================================================
# sram_window_ahead.tcl    Latest flop clocked late, for the window check
# ============================================================================

# Deliberate bad input: the clock driver of the latest flop of clk at SS is
# swapped for the delay cell HB4xp67. That flop then comes over 100 ps
# later at SS, and every SRAM clock pin lies more than 70 ps ahead of it, so
# check_sram_window.tcl must fail on every SRAM for its place at SS.

set latest_pin ""
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
        continue
    }
    set arrival [late_arrival_of $pin clk ss]
    if {$latest_pin eq "" || $arrival > $latest} {
        set latest_pin $pin
        set latest $arrival
    }
}
if {$latest_pin eq ""} {
    error "sram window fault: no flop of clk"
}

set clock_net [get_nets -of_objects $latest_pin]
set driver    [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
set master    [get_property $driver ref_name]
replace_cell $driver HB4xp67_ASAP7_75t_L
puts [format "sram window fault: %s %s -> HB4xp67_ASAP7_75t_L, clock of %s, latest flop at %.1f ps at SS before" \
    [get_full_name $driver] $master [get_full_name $latest_pin] $latest]
