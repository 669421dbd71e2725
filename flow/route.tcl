# =============================================================================
# route.tcl    Global and detailed routing, antennas and fill
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage_scenes 4_cts
set_parasitics_model
set_wire_rc -clock -layer $clock_wire_layer
estimate_as_extracted
set_dont_use $dont_use_cells
pad_dense_cells

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells within 1 um of a gcell over capacity get a site of padding on each
# side and are legalized again, and the design is routed again whole, as
# incremental routing left the overflow in place. The overflow seen
# was one M2 track beside a strap's via stack, under pin-dense OA33x
# gates of the lanes; spreading 29 cells cleared it.
proc spread_overflow {} {
    global block dbu
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    set tech [[ord::get_db] getTech]
    lassign [split $::signal_layers -] bottom top
    set boxes {}
    for {set level [[$tech findLayer $bottom] getRoutingLevel]} \
        {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
        set layer [$tech findRoutingLayer $level]
        for {set i 0} {$i < [llength $grid_x]} {incr i} {
            for {set j 0} {$j < [llength $grid_y]} {incr j} {
                if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
                    lappend boxes [list [lindex $grid_x $i] [lindex $grid_y $j] \
                        [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [$die xMax]}] \
                        [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [$die yMax]}]]
                }
            }
        }
    }
    set reach $dbu
    set names {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        foreach over $boxes {
            lassign $over x0 y0 x1 y1
            if {[$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach \
                && [$box yMax] > $y0 - $reach && [$box yMin] < $y1 + $reach} {
                lappend names [$inst getName]
                break
            }
        }
    }
    puts "Overflow         [llength $boxes] gcells over capacity, [llength $names] cells beside them spread"
    if {[llength $names] == 0} {
        return
    }
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
    detailed_placement
    global_route -allow_congestion -congestion_report_file $::report_dir/5_route_congestion.rpt
}

global_route -allow_congestion -congestion_report_file $report_dir/5_route_congestion.rpt
set overflow [routing_overflow $report_dir/5_route_overflow.txt]
puts "Overflow         $overflow tracks over capacity after the first global route"
if {$overflow > 0} {
    spread_overflow
    set overflow [routing_overflow $report_dir/5_route_overflow.txt]
    puts "Overflow         $overflow tracks over capacity after spreading"
}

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
if {$overflow > 0} {
    spread_overflow
    set overflow [routing_overflow $report_dir/5_route_overflow.txt]
}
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
