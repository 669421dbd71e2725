# =============================================================================
# pins.tcl    Port sides by data flow
# =============================================================================

# -----------------------------------------------------------------------------
# Ports by side
# -----------------------------------------------------------------------------

set plane_ports     {}
set cand_ports      {}
set org_ports       {}
set decision_ports  {}
set north_ports     {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -glob -- $name {
        s_pln_*  { lappend plane_ports    $name }
        s_cand_* { lappend cand_ports     $name }
        s_org_*  { lappend org_ports      $name }
        m_dec_*  { lappend decision_ports $name }
        default  { lappend north_ports    $name }
    }
}

# -----------------------------------------------------------------------------
# West and east edges
# -----------------------------------------------------------------------------

# The west inputs share the central channel: originals lowest, starting just
# above the original RAM, then candidates, then the plane beat.
set org_top        [expr {[[[lindex $org_rams 0] getBBox] yMax] / double($dbu) + $macro_halo}]
set channel_low    [expr {$bank_height + $macro_halo}]
set channel_high   [expr {$die_height - $bank_height - $macro_halo}]
set channel_height [expr {$channel_high - $channel_low}]
set org_end        [expr {$channel_low + 0.15 * $channel_height}]
set cand_end       [expr {$channel_low + 0.30 * $channel_height}]
set channel_middle [expr {($channel_low + $channel_high) / 2}]

set_io_pin_constraint -pin_names $org_ports \
    -region [format "left:%.3f-%.3f" $org_top $org_end]
set_io_pin_constraint -pin_names $cand_ports \
    -region [format "left:%.3f-%.3f" $org_end $cand_end]
set_io_pin_constraint -pin_names $plane_ports \
    -region [format "left:%.3f-%.3f" $cand_end $channel_high]
set_io_pin_constraint -pin_names $decision_ports \
    -region [format "right:%.3f-%.3f" [expr {$channel_middle - 10}] [expr {$channel_middle + 10}]]

# -----------------------------------------------------------------------------
# North edge
# -----------------------------------------------------------------------------

# The clock enters in the pair channel nearest the middle of the north edge
# and runs south along it, past the clock pins of that pair, to the channel.
set clock_x  $die_width
set distance $die_width
foreach {left right} $north_row {
    set x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 / $dbu}]
    if {abs($x - $die_width / 2) < $distance} {
        set distance [expr {abs($x - $die_width / 2)}]
        set clock_x  $x
    }
}
place_pin -pin_name clk -layer M7 -location [list $clock_x $die_height] \
    -pin_size {0.032 0.256} -force_to_die_boundary
set north_ports [lsearch -all -inline -not -exact $north_ports clk]

set north_middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $north_ports \
    -region [format "top:%.3f-%.3f" [expr {$north_middle - $north_pin_span / 2}] \
        [expr {$north_middle + $north_pin_span / 2}]]

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
