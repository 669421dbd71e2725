# ============================================================================
# check_views_lef.tcl    Abstract held to the floorplan's pin targets
# ============================================================================

# Reads the abstract back and holds it to the targets of the floorplan:
# outline, one pin for every port of the hand-off netlist on the edge and
# layers of its group, obstructions on M1 to M7 alone and clear of the pins,
# and the supplies as straps across the block on M8 and M9.

source flow/settings.tcl
set_thread_count 4

set views_dir $::env(VIEWS_DIR)
set lef_file  [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views_dir/rdo_top.lef"}]
if {![file exists $lef_file]} {
    error "no abstract $lef_file"
}
read_lef -tech $tech_lef
read_lef -library $lef_file

set db     [ord::get_db]
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
    error "$lef_file holds no macro $design_top"
}
set dbu    [[$db getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

set verdicts {}
proc verdict {check faults summary} {
    set total [llength $faults]
    if {$total > 12} {
        set faults [concat [lrange $faults 0 11] [list "[expr {$total - 12}] more"]]
    }
    lappend ::verdicts [list $check $faults $summary]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set faults {}
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    lappend faults [format "outline %.3f x %.3f um, the floorplan's is %.3f x %.3f um" $width $height $die_width $die_height]
}
if {[$master getType] ne "BLOCK"} {
    lappend faults "class [$master getType], not BLOCK"
}
verdict outline $faults [format "%.3f x %.3f um, class %s" $width $height [$master getType]]

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Port bits of the hand-off netlist
set ports [dict create]
set channel [open $views_dir/rdo_top.v]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name [string toupper $direction]
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" [string toupper $direction]
            }
        }
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
}
close $channel

# Edge and layers of each port group, as the floorplan places them. The
# first group whose pattern matches a port is its target.
set pin_groups [list \
    {s_*}                                west  $pin_hor_layers \
    {m_dec_*}                            east  $pin_hor_layers \
    {clk}                                north {M7} \
    {apb_* scan_* rst_n apb_rst_n}       north $pin_ver_layers]

proc pin_target {name} {
    foreach {patterns edge layers} $::pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return [list $edge $layers]
            }
        }
    }
    return {}
}

# Edges that a box touches
proc edges_of {box} {
    lassign $box x0 y0 x1 y1
    set edges {}
    if {abs($x0) < 0.0005}                 { lappend edges west }
    if {abs($x1 - $::width) < 0.0005}      { lappend edges east }
    if {abs($y1 - $::height) < 0.0005}     { lappend edges north }
    if {abs($y0) < 0.0005}                 { lappend edges south }
    return $edges
}

set pin_faults    {}
set side_faults   {}
set layer_faults  {}
set inside_faults {}
set signal_shapes {}
set counts [dict create]
set supply_terms {}
set seen {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_terms $mterm
        continue
    }
    lappend seen $name
    if {![dict exists $ports $name]} {
        lappend pin_faults "$name is a pin but no port of the netlist"
        continue
    }
    if {[$mterm getIoType] ne [dict get $ports $name]} {
        lappend pin_faults "$name is [$mterm getIoType] in the abstract, [dict get $ports $name] in the netlist"
    }
    set target [pin_target $name]
    if {$target eq ""} {
        lappend side_faults "$name belongs to no pin group"
        continue
    }
    lassign $target edge layers
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set rect  [box_um $box]
            incr shapes
            lappend signal_shapes [list $name $layer $rect]
            set touched [edges_of $rect]
            if {$touched ne [list $edge]} {
                lappend side_faults "$name on [expr {$touched eq {} ? {no edge} : [join $touched {, }]}], target $edge"
            }
            if {$layer ni $layers} {
                lappend layer_faults "$name on $layer, target [join $layers { or }] on the $edge edge"
            }
            lassign $rect x0 y0 x1 y1
            if {$x0 < -0.0005 || $y0 < -0.0005 || $x1 > $width + 0.0005 || $y1 > $height + 0.0005} {
                lappend inside_faults "$name reaches outside the outline: $rect"
            }
            dict incr counts "$edge $layer"
        }
    }
    if {$shapes == 0} {
        lappend pin_faults "$name has no shape"
    }
}
foreach name [dict keys $ports] {
    if {$name ni $seen} {
        lappend pin_faults "port $name has no pin"
    }
}
verdict pins $pin_faults "[llength $seen] signal pins for [dict size $ports] netlist ports"
verdict sides $side_faults "west s_*, east m_dec_*, north apb_*, scan_*, clocks and resets"
set by_edge [lmap key [lsort [dict keys $counts]] {format "%s %s %d" {*}$key [dict get $counts $key]}]
verdict layers $layer_faults "west and east on [join $pin_hor_layers /], north on [join $pin_ver_layers /], clk on M7: [join $by_edge {, }]"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set faults {}
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set rect  [box_um $box]
    dict lappend obstructions $layer $rect
    lassign $rect x0 y0 x1 y1
    if {$x0 < -0.0005 || $y0 < -0.0005 || $x1 > $width + 0.0005 || $y1 > $height + 0.0005} {
        lappend inside_faults "obstruction on $layer reaches outside the outline: $rect"
    }
}
foreach layer $obstruction_layers {
    if {![dict exists $obstructions $layer]} {
        lappend faults "no obstruction on $layer"
    }
}
foreach layer [dict keys $obstructions] {
    if {$layer ni $obstruction_layers} {
        lappend faults "[llength [dict get $obstructions $layer]] obstructions on $layer"
    }
}

# A pin shape under an obstruction of its own layer cannot be reached.
foreach shape $signal_shapes {
    lassign $shape name layer rect
    if {![dict exists $obstructions $layer]} {
        continue
    }
    foreach other [dict get $obstructions $layer] {
        if {[overlap $rect $other]} {
            lappend faults "$name on $layer lies under an obstruction $other"
            break
        }
    }
}
verdict obstructions $faults [join [lmap layer [lsort [dict keys $obstructions]] {
    format "%s %d" $layer [llength [dict get $obstructions $layer]]}] {, }]
verdict inside $inside_faults "pins and obstructions within the outline"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Straps of each net on M8 (horizontal) and M9 (vertical), each across the
# whole block, and the two nets apart.
set supply_layers {M8 M9}
set faults {}
set straps [dict create]
foreach {net use} [list $supply_net POWER $ground_net GROUND] {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        lappend faults "no pin $net"
        continue
    }
    if {[$mterm getSigType] ne $use} {
        lappend faults "$net has use [$mterm getSigType], not $use"
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set rect  [box_um $box]
            lassign $rect x0 y0 x1 y1
            if {$layer ni $supply_layers} {
                lappend faults "$net has a shape on $layer: $rect"
                continue
            }
            if {$layer eq "M8" && (abs($x0) > 0.0005 || abs($x1 - $width) > 0.0005)} {
                lappend faults "$net M8 strap at y $y0 to $y1 does not cross the block: $rect"
            }
            if {$layer eq "M9" && (abs($y0) > 0.0005 || abs($y1 - $height) > 0.0005)} {
                lappend faults "$net M9 strap at x $x0 to $x1 does not cross the block: $rect"
            }
            dict lappend straps $net $layer $rect
        }
    }
    foreach layer $supply_layers {
        set count 0
        if {[dict exists $straps $net]} {
            foreach {strap_layer rect} [dict get $straps $net] {
                if {$strap_layer eq $layer} {
                    incr count
                }
            }
        }
        if {$count == 0} {
            lappend faults "$net has no strap on $layer"
        }
        dict set strap_counts $net $layer $count
    }
}
if {[dict exists $straps $supply_net] && [dict exists $straps $ground_net]} {
    foreach {layer rect} [dict get $straps $supply_net] {
        foreach {other_layer other} [dict get $straps $ground_net] {
            if {$layer eq $other_layer && [overlap $rect $other]} {
                lappend faults "$supply_net and $ground_net straps overlap on $layer: $rect"
            }
        }
    }
}
foreach mterm $supply_terms {
    if {[$mterm getName] ni [list $supply_net $ground_net]} {
        lappend faults "supply pin [$mterm getName] is neither $supply_net nor $ground_net"
    }
}
set summary {}
if {[info exists strap_counts]} {
    dict for {net entry} $strap_counts {
        lappend summary "$net [join [lmap {layer count} $entry {list $count on $layer}] { and }]"
    }
}
verdict supplies $faults "straps [join $summary {, }]"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failed 0
puts "Abstract $lef_file against the floorplan targets"
foreach entry $verdicts {
    lassign $entry check faults summary
    if {[llength $faults]} {
        incr failed
        puts [format "FAIL  %-13s %s" $check $summary]
        foreach fault $faults {
            puts "        $fault"
        }
    } else {
        puts [format "PASS  %-13s %s" $check $summary]
    }
}
puts "lef view: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
