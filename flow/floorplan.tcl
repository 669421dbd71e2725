# =============================================================================
# floorplan.tcl    Outline, bank rows, taps, power grid and pins
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]

load_lefs
load_libraries
read_verilog $netlist_file
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Frozen outline
# -----------------------------------------------------------------------------

# The outline was fixed at RTL freeze. The netlist's start utilization is
# judged against it, and a netlist that no longer fits the plan stops here.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]

puts [format "Outline          %.2f x %.2f um" $die_width $die_height]
puts [format "Cell area        %.1f um2" $cell_area]
puts [format "Macro area       %.1f um2" $macro_area]
puts [format "Utilization      %.2f %%" [expr {100.0 * $utilization}]]

lassign $start_utilization_range low high
if {$utilization < $low || $utilization > $high} {
    error [format "start utilization %.2f%% outside %.0f%% to %.0f%% of the frozen outline" \
        [expr {100.0 * $utilization}] [expr {100.0 * $low}] [expr {100.0 * $high}]]
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tracks_script

# -----------------------------------------------------------------------------
# Bank rows
# -----------------------------------------------------------------------------

# Banks are found by master and ordered by the index in their generate scope.
set banks {}
set org_rams {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master_name eq $bank_master} {
        if {![regexp -nocase {bank\D*(\d+)} $name -> index]} {
            error "no bank index in $name"
        }
        lappend banks [list $index $inst]
    } elseif {$master_name eq $org_master} {
        lappend org_rams $inst
    }
}
set banks [lsort -integer -index 0 $banks]
set indexes [lmap entry $banks {lindex $entry 0}]
set expected {}
for {set b 0} {$b < $bank_count} {incr b} {
    lappend expected $b
}
if {$indexes ne $expected || [llength $org_rams] != 1} {
    error "expected banks 0 to [expr {$bank_count - 1}] and one original RAM, found banks {$indexes} and [llength $org_rams] RAMs"
}
set bank_insts [lmap entry $banks {lindex $entry 1}]

set north_row [lrange $bank_insts 0 9]
set south_row [concat $org_rams [lrange $bank_insts 10 end]]

# The left macro of a pair has its pins turned east, the right one west, so
# both pin edges face one channel. Read data pins face the central channel.
set bank_width  [expr {[[[lindex $bank_insts 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $bank_insts 0] getMaster] getHeight] / double($dbu)}]
set pair_width  [expr {2 * $bank_width + $pair_channel}]
set pair_count  [expr {([llength $north_row] + 1) / 2}]
set row_width   [expr {$pair_count * $pair_width + ($pair_count - 1) * $pair_gap}]
set row_start   [expr {($die_width - $row_width) / 2}]

proc place_row {insts side} {
    global row_start pair_width pair_gap bank_width pair_channel die_height dbu
    set orient_left  [expr {$side eq "north" ? "MY" : "R180"}]
    set orient_right [expr {$side eq "north" ? "R0" : "MX"}]
    set position 0
    foreach inst $insts {
        set pair   [expr {$position / 2}]
        set x      [expr {$row_start + $pair * ($pair_width + $pair_gap)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set y      [expr {$side eq "north" ? $die_height - $height : 0.0}]
        if {$position % 2 == 0} {
            set orient $orient_left
        } else {
            set x [expr {$x + $bank_width + $pair_channel}]
            set orient $orient_right
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        incr position
    }
}
place_row $north_row north
place_row $south_row south

# place_macro puts the pins on tracks, which can push a macro flush with the
# edge past it by part of a track: move such a macro back by whole tracks.
set track_pitch [expr {int(0.048 * $dbu)}]
foreach inst [concat $north_row $south_row] {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    while {[$box yMax] > [[$block getDieArea] yMax]} {
        set y [expr {$y - $track_pitch}]
        $inst setLocation $x $y
        set box [$inst getBBox]
    }
    while {[$box yMin] < 0} {
        set y [expr {$y + $track_pitch}]
        $inst setLocation $x $y
        set box [$inst getBBox]
    }
    $inst setPlacementStatus FIRM
}

foreach inst [concat $north_row $south_row] {
    set box [$inst getBBox]
    puts [format "Macro %-48s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Keep-outs and taps
# -----------------------------------------------------------------------------

set halo [expr {int($macro_halo * $dbu)}]
foreach inst [concat $north_row $south_row] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Power grid and pins
# -----------------------------------------------------------------------------

source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

save_stage 2_floorplan
