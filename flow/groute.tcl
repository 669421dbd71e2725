# =============================================================================
# groute.tcl    First global route, congestion and track counts
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 3_place
set_parasitics_model
read_sdc $sdc_func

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
global_route -allow_congestion -congestion_report_file $report_dir/4_groute_congestion.rpt

# -----------------------------------------------------------------------------
# Overflow
# -----------------------------------------------------------------------------

set total_over [routing_overflow $report_dir/4_groute_overflow.txt]
puts "Overflow         $total_over tracks over capacity"

set grid    [$block getGCellGrid]
set grid_x  [$grid getGridX]
set grid_y  [$grid getGridY]
set rows    [llength $grid_y]
lassign [split $signal_layers -] bottom_layer top_layer
set route_layers {}
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} \
    {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
    lappend route_layers [$tech findRoutingLayer $level]
}

# -----------------------------------------------------------------------------
# Track counts across the bank rows and the channel
# -----------------------------------------------------------------------------

# Cuts run north to south through the centre of every north-row macro, where
# the read words of the banks further out must pass. Each band is counted on
# the horizontal layers: tracks in the band, tracks that the macros and grid
# straps leave free, those left after the layer adjustment, and the router's
# capacity and usage. The router counts blocked and adjusted tracks as used,
# so capacity less usage is what it has to spare after this route.
set cut_macros {}
set north_macros {}
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    lappend cut_macros $inst
    set box [$inst getBBox]
    if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
        lappend north_macros $inst
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
set north_macros [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $north_macros]
set bands [list \
    north   $north_bottom [[$block getDieArea] yMax] \
    channel $south_top    $north_bottom \
    south   0             $south_top]
set horizontal_layers {}
foreach layer $route_layers {
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal_layers $layer
    }
}

proc gcell_index {lines value} {
    return [expr {max(0, [lsearch -sorted -integer -bisect $lines $value])}]
}

# Intervals of y that the grid straps, and on M1 to M4 the macros, take from
# the tracks of a layer where a cut at x crosses them.
proc blocked_intervals {layer x} {
    set half_pitch [expr {[$layer getPitch] / 2}]
    set intervals {}
    foreach strap $::straps([$layer getName]) {
        lassign $strap x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2} {
            lappend intervals [list [expr {$y1 - $half_pitch}] [expr {$y2 + $half_pitch}]]
        }
    }
    if {[$layer getRoutingLevel] <= 4} {
        foreach inst $::cut_macros {
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend intervals [list [$box yMin] [$box yMax]]
            }
        }
    }
    return $intervals
}

foreach layer $horizontal_layers {
    set straps([$layer getName]) {}
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set name [[$wire getTechLayer] getName]
            if {[info exists straps($name)]} {
                lappend straps($name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
set track_report [open $report_dir/4_groute_tracks.txt w]
puts $track_report [format "%-8s %9s %-6s %7s %7s %9s %9s %7s %6s" \
    Band "Cut x" Layer Tracks Free Adjusted Capacity Usage Spare]
array set band_free {}
array set band_spare {}
foreach macro $north_macros {
    set box [$macro getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set column [gcell_index $grid_x $x]
    foreach {band y_low y_high} $bands {
        set band_adjusted 0
        set band_left 0
        foreach layer $horizontal_layers {
            set track_lines [lsort -integer [[$block findTrackGrid $layer] getGridY]]
            set first [expr {[lsearch -sorted -integer -bisect $track_lines [expr {$y_low - 1}]] + 1}]
            set last  [lsearch -sorted -integer -bisect $track_lines [expr {$y_high - 1}]]
            set tracks [expr {$last - $first + 1}]
            array unset taken
            foreach interval [blocked_intervals $layer $x] {
                lassign $interval y1 y2
                set from [expr {max($first, [lsearch -sorted -integer -bisect $track_lines [expr {$y1 - 1}]] + 1)}]
                set to   [expr {min($last, [lsearch -sorted -integer -bisect $track_lines $y2])}]
                for {set k $from} {$k <= $to} {incr k} {
                    set taken($k) 1
                }
            }
            set free [expr {$tracks - [array size taken]}]
            set capacity 0
            set usage 0
            for {set j 0} {$j < $rows} {incr j} {
                set y [lindex $grid_y $j]
                if {$y >= $y_low && $y < $y_high} {
                    incr capacity [expr {int([$grid getCapacity $layer $column $j])}]
                    incr usage    [expr {int([$grid getUsage $layer $column $j])}]
                }
            }
            set adjusted [expr {int($free * (1 - [dict get $layer_adjustments [$layer getName]]))}]
            set spare    [expr {$capacity - $usage}]
            incr band_adjusted $adjusted
            incr band_left $spare
            puts $track_report [format "%-8s %9.2f %-6s %7d %7d %9d %9d %7d %6d" $band \
                [expr {$x / double($dbu)}] [$layer getName] $tracks $free $adjusted $capacity $usage $spare]
        }
        if {![info exists band_free($band)] || $band_adjusted < $band_free($band)} {
            set band_free($band) $band_adjusted
        }
        if {![info exists band_spare($band)] || $band_left < $band_spare($band)} {
            set band_spare($band) $band_left
        }
    }
}
close $track_report

# Planned long wires per cut: five banks of read data over a row, and the
# plane beat, the original broadcast and the bank addresses along the channel.
set planned [dict create north 320 south 320 channel [expr {512 + 64 + 19 * 8}]]
foreach band {north channel south} {
    puts [format "Cut %-8s     planned wires %4d, least free tracks %5d, least spare after route %5d" \
        $band [dict get $planned $band] $band_free($band) $band_spare($band)]
}

save_stage 4_groute
