# =============================================================================
# final.tcl    Final database, DEF, netlist and parasitics
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage_scenes 5_eco
set_parasitics_model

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
        if {[is_physical $master]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# -----------------------------------------------------------------------------
# Cell shares
# -----------------------------------------------------------------------------

cell_shares

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_modes
report_scene_timing 6_final
report_design_area

# -----------------------------------------------------------------------------
# Clocked registers, port slacks and SRAM inputs
# -----------------------------------------------------------------------------

report_clocked_registers 6_final
report_port_slacks 6_final
set channel [open $report_dir/6_final_clock.txt w]
foreach line [clock_figures "final"] {
    puts $channel $line
}
close $channel
check_clock_skew "final"
set outside [report_sram_inputs 6_final]
if {$outside > 0} {
    error "$outside SRAMs outside the window on the final layout, see $report_dir/6_final_srams.txt"
}
