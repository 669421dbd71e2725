# ============================================================================
# sram_window_faults.tcl    One SRAM clocked slightly late, for the window check
# ============================================================================

# Lead at FF 1 to 6 ps under its bound, unless sram_window_ahead.tcl, which
# sources this file, has set the place at SS instead
if {![info exists window_item]} {
    set window_item  lead
    set window_range [list [expr {$sram_lead_ff_min - 6.0}] [expr {$sram_lead_ff_min - 1.0}]]
}
set window_aim [expr {([lindex $window_range 0] + [lindex $window_range 1]) / 2.0}]
set sizes      [concat $sram_trim_buffers $hold_buffer_cells]

# Spoiled figure of an SRAM, and whether its other bound still holds
proc window_figure {figures} {
    return [dict get $figures [expr {$::window_item eq "lead" ? "lead_ff" : "ahead"}]]
}
proc other_bound_holds {figures} {
    if {$::window_item eq "lead"} {
        return [expr {[dict get $figures ahead] <= $::sram_skew_ss_max}]
    }
    return [expr {[dict get $figures lead_ff] >= $::sram_lead_ff_min}]
}
proc figure_text {value} {
    if {$::window_item eq "lead"} {
        return [format "lead %.1f ps at FF" $value]
    }
    return [format "%.1f ps ahead of the latest flop at SS" $value]
}

# Driver of the SRAM clock pin, and its feeder where that drives nothing else
proc own_clock_buffers {clock_pin} {
    set net    [get_nets -of_objects $clock_pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set input  [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    set buffers [list driver $driver]
    if {[llength [get_pins -of_objects $input -filter "direction == input"]] == 1} {
        lappend buffers feeder [get_cells -of_objects [get_pins -of_objects $input -filter "direction == output"]]
    }
    return $buffers
}

# SRAMs inside the window, nearest the range first
set latest [latest_flop_arrival]
set order {}
foreach entry $srams {
    lassign $entry name clock_pin
    set figures [sram_window_figures $clock_pin $latest]
    if {[dict get $figures lead_ff] >= $sram_lead_ff_min && [dict get $figures ahead] <= $sram_skew_ss_max} {
        set value [window_figure $figures]
        lappend order [list $name $clock_pin $value [expr {abs($value - $window_aim)}]]
    }
}
if {[llength $order] == 0} {
    error "sram window fault: no SRAM inside the window"
}

# Sizes of the SRAM's own clock buffers, nearest the middle of the range.
# The latest flop is taken once here and again for the size that is kept.
set chosen ""
foreach entry [lsort -real -index 3 $order] {
    lassign $entry name clock_pin before
    foreach {role buffer} [own_clock_buffers $clock_pin] {
        set master [get_property $buffer ref_name]
        foreach size $sizes {
            if {$size eq $master || [llength [get_lib_cells -quiet */$size]] == 0} {
                continue
            }
            replace_cell $buffer $size
            set figures [sram_window_figures $clock_pin $latest]
            set value [window_figure $figures]
            puts "sram window fault: $name with $role $size, [figure_text $value]"
            if {$value >= [lindex $window_range 0] && $value <= [lindex $window_range 1] && [other_bound_holds $figures]
                    && ($chosen eq "" || abs($value - $window_aim) < abs([lindex $chosen 5] - $window_aim))} {
                set chosen [list $name $clock_pin $buffer $master $size $value $before]
            }
        }
        replace_cell $buffer $master
    }
    if {$chosen ne ""} {
        break
    }
}
if {$chosen eq ""} {
    error "sram window fault: no size of an SRAM's own clock buffers puts its $window_item between\
        [join $window_range { and }] ps"
}

lassign $chosen name clock_pin buffer master size - before
replace_cell $buffer $size
set value [window_figure [sram_window_figures $clock_pin [latest_flop_arrival]]]
if {$value < [lindex $window_range 0] || $value > [lindex $window_range 1]} {
    error "sram window fault: $name lands at [figure_text $value] once the latest flop is timed again"
}
puts [format "sram window fault: %s %s -> %s, clock of %s, %s, from %.1f ps" [get_full_name $buffer] $master $size \
    $name [figure_text $value] $before]

# Item that the check must fail on
set fault_items [list "$name $window_item"]
