# ============================================================================
# sram_hold_faults_near.tcl    One SRAM held just short of the limit
# ============================================================================

# Hold aimed between zero and the limit
set near_aim      5.0   ;# ps
set near_masters  {BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
                   HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc worst_input_hold {cell} {
    set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
    set slacks {}
    foreach mode $::modes {
        foreach path [find_timing_paths -to $inputs -path_delay min -scenes ${mode}_ff -group_path_count 1] {
            lappend slacks [get_property $path slack]
        }
    }
    if {[llength $slacks] == 0} {
        error "sram hold fault: no hold path to the inputs of [get_full_name $cell]"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# SRAM with the least input hold
set near_cell ""
foreach master $sram_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        set slack [worst_input_hold $cell]
        if {$near_cell eq "" || $slack < $least} {
            set near_cell $cell
            set least $slack
        }
    }
}
if {$near_cell eq ""} {
    error "sram hold fault: no SRAM found"
}
set near_sram [get_full_name $near_cell]

set clock_net [get_nets -of_objects [get_pins -of_objects $near_cell -filter "name == clk"]]
set driver    [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
set master    [get_property $driver ref_name]

# Driver masters by measurement
set chosen ""
foreach candidate $near_masters {
    if {[llength [get_lib_cells -quiet */$candidate]] == 0} {
        continue
    }
    replace_cell $driver $candidate
    set slack [worst_input_hold $near_cell]
    puts [format "sram hold fault: %s with %s holds by %.1f ps at FF" $near_sram $candidate $slack]
    if {$slack > 0.0 && $slack < $hold_limit
            && ($chosen eq "" || abs($slack - $near_aim) < abs($chosen_slack - $near_aim))} {
        set chosen $candidate
        set chosen_slack $slack
    }
}
if {$chosen eq ""} {
    replace_cell $driver $master
    error "sram hold fault: no driver of $near_sram leaves its hold between 0 and $hold_limit ps"
}
replace_cell $driver $chosen
set slack [worst_input_hold $near_cell]
puts [format "sram hold fault: %s %s -> %s, clock of %s, hold %.1f ps at FF, %.1f ps before" \
    [get_full_name $driver] $master $chosen $near_sram $slack $least]
