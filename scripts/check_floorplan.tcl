# ============================================================================
# check_floorplan.tcl    Placed design held to floorplan and scan targets
# ============================================================================

source flow/settings.tcl

set stage $::env(BUILD_DIR)/$::env(STAGE)
read_db $stage.odb

if {[info exists ::env(FAULTS)]} {
    source $::env(FAULTS)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Each check collects its faults; the verdicts are printed together at the end.
set verdicts {}
proc verdict {check faults summary} {
    lappend ::verdicts [list $check $faults $summary]
}

proc layer_level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set faults {}
set top_level [layer_level M7]

# Frozen outline, fixed at RTL freeze
set frozen_outline {303.48 151.74}
if {[list $die_width $die_height] ne $frozen_outline} {
    lappend faults "settings give a $die_width x $die_height um outline, not the frozen [join $frozen_outline { x }] um"
}
if {$start_utilization_range ne {0.51 0.53}} {
    lappend faults "start utilization range is $start_utilization_range, not 51% to 53%"
}
if {$macro_halo <= 0} {
    lappend faults "macros have no keep-out"
}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    lassign [split $range -] low high
    if {[layer_level $high] > $top_level} {
        lappend faults "$name reach $high, above M7"
    }
}
foreach layer [concat $pin_hor_layers $pin_ver_layers] {
    if {[layer_level $layer] > $top_level} {
        lappend faults "pins may use $layer, above M7"
    }
}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {[llength $scan_chain_clocks] != $scan_ports} {
    lappend faults "[llength $scan_chain_clocks] chains listed for $scan_ports scan inputs"
}
verdict settings $faults "outline $die_width x $die_height um, halo $macro_halo um, layers $signal_layers, [llength $scan_chain_clocks] chains"

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

# The start utilization counts the synthesized netlist's cells and the macros
# over the core. Placement adds buffers and scan flops to that.
set faults {}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set synth_area 0.0
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master ne "NULL"} {
            set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $channel

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set start_percent  [expr {100.0 * $synth_area / $core_area}]
set placed_percent [expr {100.0 * $placed_area / $core_area}]
set shape [expr {[um [$die dx]] / [um [$die dy]]}]
if {$start_percent < 51.0 || $start_percent > 53.0} {
    lappend faults [format "start utilization %.2f%%, outside 51%% to 53%%" $start_percent]
}
if {abs([um [$die dx]] - [lindex $frozen_outline 0]) > 1e-3 || abs([um [$die dy]] - [lindex $frozen_outline 1]) > 1e-3} {
    lappend faults [format "outline %.2f x %.2f um, not the frozen %s um" [um [$die dx]] [um [$die dy]] [join $frozen_outline { x }]]
}
if {abs($shape - 2.0) > 0.01} {
    lappend faults [format "outline is %.3f:1, not 2:1" $shape]
}
verdict utilization $faults [format "start %.2f%%, placed %.1f%%, outline %.2f x %.2f um" \
    $start_percent $placed_percent [um [$die dx]] [um [$die dy]]]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$::die xMin]} { lappend sides west }
            if {[$box xMax] >= [$::die xMax]} { lappend sides east }
            if {[$box yMax] >= [$::die yMax]} { lappend sides north }
            if {[$box yMin] <= [$::die yMin]} { lappend sides south }
            if {[layer_level [[$box getTechLayer] getName]] > $::top_level} { lappend sides high }
        }
    }
    return [lsort -unique $sides]
}

set faults {}
set counts [dict create west 0 east 0 north 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -glob -- $name {
        s_*     { set wanted west }
        m_dec_* { set wanted east }
        default { set wanted north }
    }
    set sides [pin_side $bterm]
    if {$sides ne $wanted} {
        lappend faults "$name on [expr {[llength $sides] ? [join $sides ,] : {no edge}}], not $wanted"
    } else {
        dict incr counts $wanted
    }
}
verdict pins $faults "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north]"

# ----------------------------------------------------------------------------
# Macros: rows, mirrored pairs and keep-outs
# ----------------------------------------------------------------------------

# The edge that holds a macro's signal pins, as placed.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            lappend edges west
        } else {
            lappend edges east
        }
    }
    return [lsort -unique $edges]
}

set faults {}
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
# Flush with an edge means within two tracks, as the macros sit on the track
# grid of their pins.
set flush [expr {int(0.1 * $dbu)}]
set rows [dict create north {} south {}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed"
    }
    if {[$die yMax] - [$box yMax] <= $flush} {
        dict lappend rows north $inst
    } elseif {[$box yMin] - [$die yMin] <= $flush} {
        dict lappend rows south $inst
    } else {
        lappend faults "$name lies on neither the north nor the south edge"
    }

    set halo [$inst getHalo]
    set least [expr {int(round($macro_halo * $dbu))}]
    if {$halo eq "NULL"} {
        lappend faults "$name has no keep-out"
    } elseif {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $least} {
        lappend faults "$name has a keep-out under $macro_halo um"
    }
}

# Mirrored pairs: the left macro's pins face east, the right one's west, and
# the two pin edges share one channel.
set mirror {R0 MY MY R0 MX R180 R180 MX}
foreach side {north south} {
    set row [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} [dict get $rows $side]]
    if {[llength $row] % 2} {
        lappend faults "the $side row holds [llength $row] macros, which do not pair"
        continue
    }
    foreach {left right} $row {
        set pair "[$left getName] and [$right getName]"
        set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {[pin_edge $left] ne "east" || [pin_edge $right] ne "west"} {
            lappend faults "$pair do not face each other ([pin_edge $left], [pin_edge $right])"
        }
        if {[dict get $mirror [$left getOrient]] ne [$right getOrient]} {
            lappend faults "$pair are [$left getOrient] and [$right getOrient], not mirrored"
        }
        if {abs($gap - $pair_channel) > 0.5} {
            lappend faults [format "%s share a channel of %.2f um, not %.1f" $pair $gap $pair_channel]
        }
    }
}

# No standard cell may stand inside a macro or its keep-out.
set keepouts [lmap inst $macros {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} continue
    list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
         [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 owner
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {[incr intruders] <= 10} {
                lappend faults "[$inst getName] stands in the keep-out of $owner"
            }
        }
    }
}
if {$intruders > 10} {
    lappend faults "[expr {$intruders - 10}] more cells stand in keep-outs"
}
verdict macros $faults "north [llength [dict get $rows north]], south [llength [dict get $rows south]], halo $macro_halo um, channel $pair_channel um"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Scan inputs and scan output ports that a net reaches, through buffers and
# inverters.
proc scan_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend sinks $iterm
        } elseif {[is_repeater $inst]} {
            lappend sinks {*}[scan_sinks [[output_iterm $inst] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend sinks $bterm
        }
    }
    return $sinks
}

# The port that drives a net, through buffers, inverters and clock gates.
proc source_port {net} {
    if {[info exists ::source_of($net)]} {
        return $::source_of($net)
    }
    set found none
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set found [source_port [[$inst findITerm CLK] getNet]]
        } elseif {[is_repeater $inst]} {
            set found [source_port [[input_iterm $inst] getNet]]
        }
    }
    set ::source_of($net) $found
    return $found
}

set faults {}
set chained 0
set lengths {}
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set wanted_clock [lindex $scan_chain_clocks $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend faults "no port scan_in\[$chain\]"
        lappend lengths 0
        continue
    }
    set sinks [scan_sinks [$port getNet]]
    set length 0
    set clocks {}
    while {1} {
        if {[llength $sinks] != 1} {
            lappend faults "chain $chain splits or ends after $length flops"
            break
        }
        set sink [lindex $sinks 0]
        if {[string match *BTerm* $sink]} {
            if {[$sink getName] ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at [$sink getName]"
            }
            break
        }
        set flop [$sink getInst]
        if {[info exists seen($flop)]} {
            lappend faults "chain $chain passes [$flop getName] twice"
            break
        }
        set seen($flop) $chain
        incr length
        dict incr clocks [source_port [[$flop findITerm CLK] getNet]]
        if {[source_port [[$flop findITerm SE] getNet]] ne "scan_en"} {
            lappend faults "[$flop getName] has its scan enable off scan_en"
        }
        set sinks [scan_sinks [[$flop findITerm QN] getNet]]
    }
    dict for {clock count} $clocks {
        if {$clock ne $wanted_clock} {
            lappend faults "chain $chain holds $count flops on $clock, not on $wanted_clock"
        }
    }
    lappend lengths $length
    incr chained $length
}

# Spare flops stay off the chains by design.
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_*_flop [$inst getName]]} {
        continue
    }
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
        incr flops
        if {![info exists seen($inst)]} {
            lappend faults "[$inst getName] is on no chain"
        }
    }
}

# The chains of one clock share its flops within 10%.
foreach clock [lsort -unique $scan_chain_clocks] {
    set same [lmap chain [lsearch -all -exact $scan_chain_clocks $clock] {lindex $lengths $chain}]
    set mean [expr {[tcl::mathop::+ {*}$same] / double([llength $same])}]
    foreach length $same {
        if {abs($length - $mean) > 0.1 * $mean} {
            lappend faults [format "the chains on %s are unbalanced: %s" $clock $same]
            break
        }
    }
}
if {[llength $faults] > 20} {
    set faults [concat [lrange $faults 0 19] [list "[expr {[llength $faults] - 20}] more"]]
}
verdict chains $faults "lengths [join $lengths { }], $chained of $flops flops"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failed 0
puts "Floorplan and scan targets of $::env(STAGE)"
foreach entry $verdicts {
    lassign $entry check faults summary
    if {[llength $faults]} {
        incr failed
        puts [format "FAIL  %-12s %s" $check $summary]
        foreach fault $faults {
            puts "        $fault"
        }
    } else {
        puts [format "PASS  %-12s %s" $check $summary]
    }
}
exit [expr {$failed ? 1 : 0}]
