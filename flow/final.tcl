# =============================================================================
# final.tcl    Final database, DEF, netlist and parasitics
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage_scenes 5_eco
set_parasitics_model
set ::clock_tree_built 1
read_modes

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_placement -verbose
global_connect
check_power_grid -net $supply_net
check_power_grid -net $ground_net
set faults [tool_check_wiring]
if {$faults > 0} {
    error "$faults wiring faults in the routed database"
}

# Every signal port meets a buffer or a delay cell, as sign-off asks of
# each port that switches.
set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend bare [$bterm getName]
            break
        }
    }
}
if {[llength $bare] > 0} {
    error "ports without a buffer: [lrange $bare 0 9]"
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

# The database and DEF come first, because extraction drops the router's
# patches. The netlist leaves out the cells without logic.
save_stage 6_final
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# -----------------------------------------------------------------------------
# Cell shares
# -----------------------------------------------------------------------------

# Hold repair names each cell that it adds holdN. Shares count against all
# standard cells but taps, fill and decaps.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
        incr slvt_count
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set hold_percent [expr {100 * $hold_area / $cell_area}]
set slvt_percent [expr {100.0 * $slvt_count / $cell_count}]
puts [format "Hold cells       %.1f um2, %.2f%% of %.1f um2 of cells (limit %.0f%%)" \
    $hold_area $hold_percent $cell_area $max_hold_percent]
puts [format "SLVT cells       %d of %d, %.2f%% (limit %.0f%%)" \
    $slvt_count $cell_count $slvt_percent $max_slvt_percent]
if {$hold_percent >= $max_hold_percent || $slvt_percent > $max_slvt_percent} {
    error "hold cells or SLVT cells over their limit"
}

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_scene_timing 6_final
report_design_area
