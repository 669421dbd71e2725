# =============================================================================
# route.tcl    Global and detailed routing, antennas and fill
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage_scenes 4_cts
set_parasitics_model
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
pad_dense_cells

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -allow_congestion -congestion_report_file $report_dir/5_route_congestion.rpt
set overflow [routing_overflow $report_dir/5_route_overflow.txt]
puts "Overflow         $overflow tracks over capacity after the first global route"

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_modes
report_scene_timing 5_route_global

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_hold $global_route_hold_margin

# Slew, capacitance and fanout after the last timing repair
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion.rpt

# Detailed routing starts only from a global route within capacity.
set overflow [routing_overflow $report_dir/5_route_overflow.txt]
puts "Overflow         $overflow tracks over capacity before detailed routing"
if {$overflow > 0} {
    error "global route overflows by $overflow tracks, see $report_dir/5_route_congestion.rpt"
}

estimate_parasitics -global_routing
report_scene_timing 5_route_repaired

# -----------------------------------------------------------------------------
# Antennas and fill
# -----------------------------------------------------------------------------

set antennas [check_antennas -report_file $report_dir/5_route_antenna_global.rpt]
puts "Antennas         $antennas nets over the rules on global routes"

# Fill goes in before detailed routing, so the router sees every cell.
filler_placement $filler_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# A call that ends with violations leaves its wires, and a further call
# goes on from them.
lassign $detail_layers bottom_layer top_layer
for {set call 1} {$call <= $detail_route_calls} {incr call} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/5_route_drc.rpt
    tool_check_routing $report_dir/5_route_drc_check.rpt
    set violations [drc_count $report_dir/5_route_drc_check.rpt]
    puts "Detailed route   call $call, $violations violations"
    if {$violations == 0} {
        break
    }
}

set antennas   [check_antennas -report_file $report_dir/5_route_antenna.rpt]
set faults     [tool_check_wiring]
puts "Routing          $violations violations, $antennas antenna nets, $faults wiring faults"

# Router violations that are left go to the ECO stage, whose router calls
# take them up. No later stage repairs antennas or wiring faults.
if {$antennas > 0 || $faults > 0} {
    error "routing left $antennas antenna nets and $faults wiring faults"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 5_route

# -----------------------------------------------------------------------------
# Timing on extracted parasitics
# -----------------------------------------------------------------------------

tool_extract_for_timing $platform_dir/rcx_patterns.rules
read_modes
report_scene_timing 5_route
set channel [open $report_dir/5_route_clock.txt w]
foreach line [clock_figures "after routing"] {
    puts $channel $line
}
close $channel
check_clock_skew "after routing"
set outside [report_sram_inputs 5_route]
if {$outside > 0} {
    error "$outside SRAMs outside the window after routing, see $report_dir/5_route_srams.txt"
}
