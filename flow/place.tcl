# =============================================================================
# place.tcl    Scan flops, placement, scan chains and legalization
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 2_floorplan
set_parasitics_model
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set die   [$block getDieArea]
set grid  [expr {int(round([[$db getTech] getManufacturingGrid]))}]
if {$grid < 1} {
    set grid 1
}
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro $name lies outside the die"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        error "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "Macros           [llength $macros] fixed, inside the die, on grid, no overlap"

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Each plain flop becomes the scan flop of the same drive and threshold. The
# instance keeps its name, so the netlist still matches the RTL's registers.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}
set swapped 0
set unswappable {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[[$inst getMaster] isSequential] && ![$inst isBlock] && ![string match SDFH* $master_name]
            && ![string match ICG* $master_name]} {
            lappend unswappable "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        lappend unswappable "[$inst getName] ($master_name)"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $unswappable] > 0} {
    error "registers without a scan equivalent: [lrange $unswappable 0 9]"
}
puts "Scan flops       $swapped swapped"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# A constraint that matches no object is only a warning to the timer, so any
# warning or error printed while reading is made fatal here.
proc read_constraints {file args} {
    if {![file exists $file]} {
        error "constraint file $file not found"
    }
    with_output_to_variable messages {
        read_sdc {*}$args $file
    }
    puts -nonewline $messages
    set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
    if {[llength $problems] > 0} {
        error "[llength $problems] problems while reading $file"
    }
}

# The shift constraints are only checked for objects that they miss, once
# the scan flops stand: set_mode then replaces them, and placement is timed
# in the functional mode alone.
read_constraints $sdc_shift
set_mode func
read_constraints $sdc_func

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

pad_dense_cells
global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Registers by clock domain, so that no chain crosses clock domains
proc registers_of {clock} {
    set insts {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$::block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}
set core_registers [registers_of clk]
set apb_registers  [registers_of apb_clk]
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flop_count
    }
}
if {[llength $core_registers] + [llength $apb_registers] != $scan_flop_count} {
    error "scan flops outside the two clock domains: $scan_flop_count flops,\
        [llength $core_registers] on clk, [llength $apb_registers] on apb_clk"
}

# A chain must not end on the first stage of a synchronizer, because its scan
# output would then fan out from a metastable node. Such a stage is a register
# whose data comes from the other clock domain or from an asynchronous input.
proc is_sync_first_stage {inst domain} {
    set data_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"]
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            if {[get_full_name $start] in $::async_inputs} {
                return 1
            }
            continue
        }
        set start_inst [$::block findInst [get_full_name [get_cells -of_objects $start]]]
        if {$start_inst ne "NULL" && [dict exists $::domain_of $start_inst] &&
            [dict get $::domain_of $start_inst] ne $domain} {
            return 1
        }
    }
    return 0
}
set async_inputs {rst_n apb_rst_n}
set domain_of {}
foreach inst $core_registers {
    dict set domain_of $inst clk
}
foreach inst $apb_registers {
    dict set domain_of $inst apb_clk
}

# Order a region's flops as a U: down the west half in bands, back up the east
# half, so that both ends of the chain lie near the north edge.
proc chain_order {insts} {
    set band [expr {int(2.16 * $::dbu)}]
    set points [lmap inst $insts {
        lassign [$inst getLocation] x y
        list $inst $x $y
    }]
    set points [lsort -integer -index 1 $points]
    set half   [expr {[llength $points] / 2}]
    set order  {}
    foreach side {west east} part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
        set bands {}
        foreach point $part {
            dict lappend bands [expr {[lindex $point 2] / $band}] $point
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$side eq "west"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            set flip [expr {!$flip}]
            foreach point $row {
                lappend order [lindex $point 0]
            }
        }
    }
    return $order
}

# Each clock's registers are cut into as many chains as the list gives it,
# by slices along x.
set registers_of_clock [dict create clk $core_registers apb_clk $apb_registers]
set chains {}
set slice_of [dict create]
foreach clock $scan_chain_clocks {
    if {![dict exists $registers_of_clock $clock]} {
        error "scan chain on $clock, which clocks no scan flop"
    }
    set sorted [lmap point [lsort -integer -index 1 [lmap inst [dict get $registers_of_clock $clock] {
        list $inst [lindex [$inst getLocation] 0]
    }]] {lindex $point 0}]
    set share [llength [lsearch -all -exact $scan_chain_clocks $clock]]
    set slice [expr {[dict exists $slice_of $clock] ? [dict get $slice_of $clock] : 0}]
    dict set slice_of $clock [expr {$slice + 1}]
    set first [expr {$slice * [llength $sorted] / $share}]
    set last  [expr {($slice + 1) * [llength $sorted] / $share - 1}]
    lappend chains [list $clock [chain_order [lrange $sorted $first $last]]]
}

proc net_of_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc has_loads {net} {
    if {[$net getBTermCount] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Removes the constant driver that the RTL left on a scan output, and the
# buffers in front of it, once nothing else reads them.
proc remove_unloaded_drivers {net} {
    while {$net ne "NULL" && ![has_loads $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst  [$driver getInst]
        set input [$inst getFirstInput]
        set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set chain_report [open $report_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock flops
    if {[llength $flops] == 0} {
        error "scan chain $index is empty"
    }
    for {set k [expr {[llength $flops] - 1}]} {$k >= 0} {incr k -1} {
        if {![is_sync_first_stage [lindex $flops $k] $clock]} {
            break
        }
    }
    if {$k < 0} {
        error "scan chain $index holds only synchronizer stages"
    }
    set tail [lindex $flops $k]
    set flops [concat [lreplace $flops $k $k] [list $tail]]

    set previous [net_of_port "scan_in\[$index\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
        error "port scan_out\[$index\] not found"
    }
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_unloaded_drivers $old_net

    puts $chain_report "chain $index clock $clock length [llength $flops]"
    foreach flop $flops {
        puts $chain_report "  [$flop getName]"
    }
    puts [format "Scan chain %d     %-8s %5d flops" $index $clock [llength $flops]]
    incr index
}
close $chain_report

# -----------------------------------------------------------------------------
# Constraint coverage
# -----------------------------------------------------------------------------

with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
puts -nonewline $setup_messages
if {[regexp -nocase {warning|error} $setup_messages]} {
    error "check_setup found unconstrained or unclocked objects"
}

# -----------------------------------------------------------------------------
# Ports, repair and legalization
# -----------------------------------------------------------------------------

buffer_ports -buffer_cell $port_buffer_cell

# buffer_ports leaves out inputs under case analysis, such as scan_en, and
# design repair then split that port's loads over a new buffer and two
# flops. Each such port gets its buffer here, beside its pin.
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
            || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0
            || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
        continue
    }
    set name   [$bterm getName]
    set buffer [odb::dbInst_create $block $port_buffer_master input_${name}_buffer]
    set output [odb::dbNet_create $block input_${name}_buffered]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Port buffer      $name buffered here, [llength $loads] loads"
}

estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Keep-outs: macros with their halo, blockages and the ports' pins
set keepouts {}
set halo [expr {int($macro_halo * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [expr {int($spare_pin_clearance * $dbu)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
}

# A group takes about 3 um by three rows. A grid point inside a keep-out
# moves to the nearest free place within half a pitch, so that the pair
# channels between the banks get groups of their own.
set group_width  [expr {int(3.0 * $dbu)}]
set group_height [expr {int(3 * $row_height * $dbu)}]
set pitch        [expr {int($spare_pitch * $dbu)}]
set step         [expr {int(1.0 * $dbu)}]
proc spare_place_free {x y} {
    global keepouts group_width group_height die
    set x1 [expr {$x + $group_width}]
    set y1 [expr {$y + $group_height}]
    if {$x < [$die xMin] || $y < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        return 0
    }
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}
proc spare_free_near {x y} {
    global pitch step
    set best {}
    set reach [expr {$pitch / 2}]
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
        for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
            set distance [expr {abs($dx) + abs($dy)}]
            if {$best ne "" && $distance >= [lindex $best 0]} {
                continue
            }
            if {[spare_place_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return [lrange $best 1 2]
}

# Cell area in each grid square after global placement
set square_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [is_physical $master]} {
        continue
    }
    set box [$inst getBBox]
    set key [list [expr {(([$box xMin] + [$box xMax]) / 2) / $pitch}] [expr {(([$box yMin] + [$box yMax]) / 2) / $pitch}]]
    dict incr square_area $key [expr {[$master getWidth] * [$master getHeight]}]
}

set groups {}
set columns [expr {([$die xMax] - [$die xMin]) / $pitch}]
set grid_rows [expr {([$die yMax] - [$die yMin]) / $pitch + 1}]
set margin_x [expr {(([$die xMax] - [$die xMin]) - $columns * $pitch) / 2}]
for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$die xMin] + $margin_x + $i * $pitch + ($pitch - $group_width) / 2}]
        set y [expr {[$die yMin] + $j * $pitch + ($pitch - $group_height) / 2}]
        set place [spare_free_near $x $y]
        if {$place ne ""} {
            lappend groups [list $i $j {*}$place]
        }
    }
}

# The densest third of the squares that hold a group take a second one,
# a quarter pitch off the first.
set areas [lsort -integer -decreasing [lmap group $groups {
    set key [list [expr {[lindex $group 2] / $pitch}] [expr {[lindex $group 3] / $pitch}]]
    expr {[dict exists $square_area $key] ? [dict get $square_area $key] : 0}
}]]
set dense_floor [lindex $areas [expr {int([llength $areas] * $spare_dense_share)}]]
set second {}
foreach group $groups {
    lassign $group i j x y
    set key [list [expr {$x / $pitch}] [expr {$y / $pitch}]]
    if {![dict exists $square_area $key] || [dict get $square_area $key] <= $dense_floor} {
        continue
    }
    set place [spare_free_near [expr {$x + $pitch / 4}] [expr {$y + $pitch / 4}]]
    if {$place ne ""} {
        lappend second [list $i $j {*}$place]
    }
}
set groups [concat $groups $second]

# A spare flop stands beside the flop of the ungated clk nearest its group,
# so that the clock-tree stage can hang it on that flop's leaf with a short
# wire: on a long branch to its group, a spare flop became the latest flop
# of the tree by tens of picoseconds.
set clock_net [[$block findBTerm clk] getNet]
set ungated {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend ungated [$inst getLocation]
    }
}
proc nearest_ungated {x y} {
    set best {}
    foreach place $::ungated {
        lassign $place fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $fx $fy]
        }
    }
    return [lrange $best 1 2]
}

# A group takes a spare flop unless one stands within 25 um of it already.
# Moved beside ungated flops, spare flops 30 um apart left cells at the
# die's edges up to 65 um from the nearest.
set flop_reach [expr {int(25.0 * $dbu)}]
set flop_places {}
set flop_of [dict create]
foreach group $groups {
    lassign $group i j x y
    set near 0
    foreach place $flop_places {
        if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $flop_reach} {
            set near 1
            break
        }
    }
    if {!$near} {
        set place [nearest_ungated $x $y]
        lappend flop_places $place
        dict set flop_of $group $place
    }
}

# A cell still farther than 45 um from every spare flop (5 um inside the
# 50 um goal, for legalization and for centres) gets one: the group nearest
# it that has none takes a flop, beside the ungated flop nearest the cell,
# unless a spare flop stands there already.
# Where the ungated flops lie away from the groups, as beside the banks'
# gated registers, the rule above left cells up to 54 um away.
set flop_cover [expr {int(45.0 * $dbu)}]
set far {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [is_physical $master]} {
        continue
    }
    set box [$inst getBBox]
    lappend far [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach cell $far {
    lassign $cell cx cy
    set covered 0
    foreach place $flop_places {
        if {abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy) <= $flop_cover} {
            set covered 1
            break
        }
    }
    set place [nearest_ungated $cx $cy]
    if {$covered || $place in $flop_places} {
        continue
    }
    set best {}
    foreach group $groups {
        if {[dict exists $flop_of $group]} {
            continue
        }
        set distance [expr {abs([lindex $group 2] - $cx) + abs([lindex $group 3] - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $group]
        }
    }
    if {$best eq ""} {
        break
    }
    lappend flop_places $place
    dict set flop_of [lindex $best 1] $place
}

if {[llength $groups] != $spare_groups || [dict size $flop_of] != $spare_flops} {
    error "the spare grid gives [llength $groups] groups and [dict size $flop_of] flops, the plan\
        $spare_groups groups and $spare_flops flops"
}

# Each cell stands beside the last in one of three rows, its inputs on the
# group's tie cells and its output open. A flop's clock pin waits on the
# low tie until the clock-tree stage hangs it on the nearest leaf; the
# flops join no scan chain.
set row_pitch [expr {int($row_height * $dbu)}]
set spare_report [open $report_dir/spare_cells.txt w]
set index 0
foreach group $groups {
    lassign $group i j x y
    set name spare_$index
    set cells {}
    dict for {kind spec} $spare_kinds {
        lassign $spec master_name count
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [expr {$count > 1 ? "${kind}_$k" : $kind}] $master_name
        }
    }
    if {[dict exists $flop_of $group]} {
        lappend cells flop $spare_flop_master
    }
    set low  [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${name}_tielo]
    set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${name}_tiehi]
    set low_net  [odb::dbNet_create $block ${name}_lo]
    set high_net [odb::dbNet_create $block ${name}_hi]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net
    set offsets {0 0 0}
    set row 0
    foreach inst [list $low $high] {
        $inst setLocation [expr {$x + [lindex $offsets $row]}] [expr {$y + $row * $row_pitch}]
        lset offsets $row [expr {[lindex $offsets $row] + [[$inst getMaster] getWidth]}]
        set row [expr {($row + 1) % 3}]
    }
    set high_kinds {nor2 or2 oai21 xnor2}
    foreach {kind master_name} $cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
        set tie [expr {[lindex [split $kind _] 0] in $high_kinds || $kind eq "inv_1" ? $high_net : $low_net}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            $iterm connect [expr {[[$iterm getMTerm] getName] eq "CLK" ? $low_net : $tie}]
        }
        if {$kind eq "flop"} {
            $inst setLocation {*}[dict get $flop_of $group]
        } else {
            $inst setLocation [expr {$x + [lindex $offsets $row]}] [expr {$y + $row * $row_pitch}]
            lset offsets $row [expr {[lindex $offsets $row] + [[$inst getMaster] getWidth]}]
            set row [expr {($row + 1) % 3}]
        }
        $inst setPlacementStatus PLACED
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] cell_x cell_y
        puts $spare_report [format "%-22s %-22s %9.3f %9.3f" [$inst getName] $master_name \
            [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}]]
    }
    foreach inst [list $low $high] {
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    incr index
}
close $spare_report
puts "Spare cells      [llength $groups] groups ([llength $second] in dense squares), [dict size $flop_of] flops"

detailed_placement
improve_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

# Scan flops, port buffers and repair buffers are new since the floorplan, so
# every cell is connected again before the check.
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies] > 0} {
    error "[llength $open_supplies] supply pins unconnected, such as [lrange $open_supplies 0 4]"
}
check_power_grid -net $supply_net
check_power_grid -net $ground_net

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

report_design_area
save_stage 3_place
write_verilog $build_dir/3_place.v
