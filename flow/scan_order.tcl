# =============================================================================
# scan_order.tcl    Scan chain order along the clock tree
# =============================================================================

set scan_order_tolerance 2.0    ;# ps at FF, between branches of one net
set scan_group_levels    1      ;# tree levels above the leaf that share a walk

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

# Source of a net, back through buffers: a scan flop's QN, a port, or the
# net itself when something else drives it.
proc scan_source {net} {
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none [$net getName]]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return [list none [$net getName]]
        }
        set net [[$inst getFirstInput] getNet]
    }
    return [list none [$net getName]]
}

# Every chain from scan_in[c] to scan_out[c], as a list of flops, read from
# the connections in the database.
proc scan_chains_in_db {} {
    set next [dict create]
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
            error "scan input of [$inst getName] is unconnected"
        }
        set source [scan_source $net]
        if {[lindex $source 0] eq "none"} {
            error "scan input of [$inst getName] is not driven by a scan flop or port ([lindex $source 1])"
        }
        if {[dict exists $next $source]} {
            error "[lindex $source 1] drives two scan inputs"
        }
        dict set next $source $inst
    }
    set chains {}
    for {set index 0} {$index < [llength $::scan_chain_clocks]} {incr index} {
        set scan_out [$::block findBTerm "scan_out\[$index\]"]
        if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
            error "port scan_out\[$index\] is missing or unconnected"
        }
        lassign [scan_source [$scan_out getNet]] kind tail
        if {$kind ne "flop"} {
            error "scan_out\[$index\] is not driven by a scan flop"
        }
        set flops {}
        set source [list port "scan_in\[$index\]"]
        while {[dict exists $next $source]} {
            set flop [dict get $next $source]
            dict unset next $source
            lappend flops $flop
            if {$flop eq $tail} {
                break
            }
            set source [list flop $flop]
        }
        if {[lindex $flops end] ne $tail} {
            error "chain $index does not reach scan_out\[$index\] from scan_in\[$index\]"
        }
        lappend chains $flops
    }
    if {[dict size $next] > 0} {
        error "[dict size $next] scan inputs lie on no chain"
    }
    return $chains
}

set chains [scan_chains_in_db]

# Clock domains stay apart, because each chain holds only its own clock's
# registers.
set clock_of [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict lappend clock_of [$block findInst [get_full_name $cell]] $clock
    }
}
foreach flops $chains clock $scan_chain_clocks {
    foreach flop $flops {
        if {![dict exists $clock_of $flop] || [dict get $clock_of $flop] ne $clock} {
            error "scan flop [$flop getName] is not clocked by $clock alone"
        }
    }
}

# -----------------------------------------------------------------------------
# Leaves, arrivals and pins
# -----------------------------------------------------------------------------

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list $x $y]
}

proc port_xy {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Early and late rising arrival at a clock pin in the scene
proc clock_arrivals {pin clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

# Each flop's leaf is the net on its clock pin. Arrivals at FF order the
# chains, since scan input hold is tightest there. SS is only reported.
set leaf_of    [dict create]
set arrival_of [dict create]
set input_xy   [dict create]
set output_xy  [dict create]
foreach flops $chains clock $scan_chain_clocks {
    foreach flop $flops {
        set pin [get_pins [$flop getName]/CLK]
        dict set leaf_of $flop [[$flop findITerm CLK] getNet]
        dict set input_xy  $flop [pin_xy [$flop findITerm SI]]
        dict set output_xy $flop [pin_xy [$flop findITerm QN]]
        foreach corner {ff ss} {
            lassign [clock_arrivals $pin $clock func_$corner] early late
            dict set arrival_of $flop $corner [expr {($early + $late) / 2.0}]
        }
    }
}

# -----------------------------------------------------------------------------
# Figures of a chain
# -----------------------------------------------------------------------------

# Hops within a leaf, from a later to an earlier clock at FF (and of these,
# at SS too) within the tolerance, and others; then the length from scan_in
# through every hop to scan_out, each hop as the HPWL of its two pins.
proc chain_figures {index flops} {
    set leaf 0
    set later_ff 0
    set later_ss 0
    set other 0
    set length [distance [port_xy "scan_in\[$index\]"] [dict get $::input_xy [lindex $flops 0]]]
    for {set k 1} {$k < [llength $flops]} {incr k} {
        set launch  [lindex $flops [expr {$k - 1}]]
        set capture [lindex $flops $k]
        set length [expr {$length + [distance [dict get $::output_xy $launch] [dict get $::input_xy $capture]]}]
        if {[dict get $::leaf_of $launch] eq [dict get $::leaf_of $capture]} {
            incr leaf
            continue
        }
        set ahead_ff [expr {[dict get $::arrival_of $launch ff] - [dict get $::arrival_of $capture ff]}]
        set ahead_ss [expr {[dict get $::arrival_of $launch ss] - [dict get $::arrival_of $capture ss]}]
        if {$ahead_ff >= -$::scan_order_tolerance} {
            incr later_ff
            if {$ahead_ss >= -$::scan_order_tolerance} {
                incr later_ss
            }
        } else {
            incr other
        }
    }
    set length [expr {$length + [distance [dict get $::output_xy [lindex $flops end]] [port_xy "scan_out\[$index\]"]]}]
    return [list $leaf $later_ff $later_ss $other [expr {$length / double($::dbu)}]]
}

# -----------------------------------------------------------------------------
# New order
# -----------------------------------------------------------------------------

# Net one level up the clock tree from a net, or "" at the clock port
proc clock_parent {net} {
    if {[dict exists $::parent_of $net]} {
        return [dict get $::parent_of $net]
    }
    set parent ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
        } else {
            set input [$inst getFirstInput]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set parent [$input getNet]
        }
    }
    dict set ::parent_of $net $parent
    return $parent
}
set parent_of [dict create]

# Flops in nearest-neighbour order from a point; returns the order and the
# point where it ends.
proc nearest_walk {flops here} {
    set order {}
    while {[llength $flops] > 0} {
        set best {}
        foreach flop $flops {
            set gap [distance $here [dict get $::input_xy $flop]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $flop]
            }
        }
        set flop [lindex $best 1]
        set position [lsearch -exact $flops $flop]
        set flops [lreplace $flops $position $position]
        lappend order $flop
        set here [dict get $::output_xy $flop]
    }
    return [list $order $here]
}

# The chain follows the clock tree depth first, so that a hop between
# groups mostly joins two branches of one buffer and the two clock paths
# share all but their last stages. The flops of the leaves of one buffer
# form a group and are walked nearest first: between sibling leaves only the
# leaf buffers differ. Under each net the next branch is the nearest one
# whose mean arrival at FF lies within the tolerance of the latest branch
# left. The last flop stays last, because placement chose it so that no
# chain ends on the first stage of a synchronizer, and it lies beside
# scan_out.
proc tree_tour {flops start} {
    set ::tour_children [dict create]
    set ::tour_own      [dict create]
    set ::tour_flops    [dict create]
    set ::tour_mean     [dict create]
    set roots {}
    set sum [dict create]
    foreach flop $flops {
        set net [dict get $::leaf_of $flop]
        for {set level 0} {$level < $::scan_group_levels && [clock_parent $net] ne ""} {incr level} {
            set net [clock_parent $net]
        }
        dict lappend ::tour_own $net $flop
        set arrival [dict get $::arrival_of $flop ff]
        while {$net ne ""} {
            dict lappend ::tour_flops $net $flop
            dict set sum $net [expr {([dict exists $sum $net] ? [dict get $sum $net] : 0.0) + $arrival}]
            set parent [clock_parent $net]
            if {$parent eq ""} {
                lappend roots $net
            } elseif {![dict exists $::tour_children $parent] || $net ni [dict get $::tour_children $parent]} {
                dict lappend ::tour_children $parent $net
            }
            set net $parent
        }
    }
    dict for {net total} $sum {
        dict set ::tour_mean $net [expr {$total / [llength [dict get $::tour_flops $net]]}]
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
        error "scan flops of one chain hang from [llength $roots] clock roots"
    }
    set ::tour_order {}
    set ::tour_here $start
    tree_visit [lindex $roots 0]
    return $::tour_order
}

proc tree_visit {net} {
    set items {}
    if {[dict exists $::tour_own $net]} {
        set own [dict get $::tour_own $net]
        set total 0.0
        foreach flop $own {
            set total [expr {$total + [dict get $::arrival_of $flop ff]}]
        }
        lappend items [list [expr {$total / [llength $own]}] flops $net $own]
    }
    if {[dict exists $::tour_children $net]} {
        foreach child [dict get $::tour_children $net] {
            lappend items [list [dict get $::tour_mean $child] net $child [dict get $::tour_flops $child]]
        }
    }
    while {[llength $items] > 0} {
        set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 0}]]
        set best {}
        set position 0
        foreach item $items {
            if {[lindex $item 0] >= $latest - $::scan_order_tolerance} {
                foreach flop [lindex $item 3] {
                    set gap [distance $::tour_here [dict get $::input_xy $flop]]
                    if {$best eq "" || $gap < [lindex $best 0]} {
                        set best [list $gap $position]
                    }
                }
            }
            incr position
        }
        set chosen [lindex $items [lindex $best 1]]
        set items [lreplace $items [lindex $best 1] [lindex $best 1]]
        lassign $chosen mean kind child members
        if {$kind eq "flops"} {
            lassign [nearest_walk $members $::tour_here] walk ::tour_here
            lappend ::tour_order {*}$walk
        } else {
            tree_visit $child
        }
    }
}

set orders {}
set index 0
foreach flops $chains {
    set tail [lindex $flops end]
    lappend orders [concat [tree_tour [lrange $flops 0 end-1] [port_xy "scan_in\[$index\]"]] [list $tail]]
    incr index
}

# -----------------------------------------------------------------------------
# Scan inputs
# -----------------------------------------------------------------------------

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

# The first flop takes the net that fed the old first flop, behind the
# scan_in port buffer. Buffers that placement repair put on the old hops are
# removed once nothing reads them.
set old_nets {}
set rewired 0
foreach flops $chains order $orders {
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $order {
        set input [$flop findITerm SI]
        set net [$input getNet]
        if {$net ne $previous} {
            $input disconnect
            $input connect $previous
            lappend old_nets $net
            incr rewired
        }
        set previous [[$flop findITerm QN] getNet]
    }
}
set removed 0
foreach net [lsort -unique $old_nets] {
    while {![has_loads $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst [$driver getInst]
        set next [[$inst getFirstInput] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
}
puts "Scan order       $rewired scan inputs moved, $removed unloaded buffers removed"

# -----------------------------------------------------------------------------
# Check and report
# -----------------------------------------------------------------------------

# The chains are traced again from the ports, and each must hold exactly the
# flops it held, in the new order.
set stitched [scan_chains_in_db]
for {set index 0} {$index < [llength $chains]} {incr index} {
    set before [lindex $chains $index]
    set after  [lindex $stitched $index]
    if {[lsort $before] ne [lsort $after]} {
        error "scan chain $index went from [llength $before] to [llength $after] flops, or changed flops"
    }
    if {$after ne [lindex $orders $index]} {
        error "scan chain $index in the database differs from its new order"
    }
    if {[lindex $after end] ne [lindex $before end]} {
        error "scan chain $index ends on another flop"
    }
}

puts [format "Scan order       hops within a leaf, later to earlier clock at FF within %.1f ps (and at SS), other" \
    $scan_order_tolerance]
puts [format "Scan order       %-5s %-8s %6s  %-6s %6s %7s %7s %6s %9s" \
    Chain Clock Flops Order Leaf Later "At SS" Other "Length um"]
set totals [dict create]
set channel [open $report_dir/4_cts_scan_chains.txt w]
set index 0
foreach flops $chains order $stitched clock $scan_chain_clocks {
    foreach label {before after} chain [list $flops $order] {
        set figures [chain_figures $index $chain]
        puts [format "Scan order       %-5d %-8s %6d  %-6s %6d %7d %7d %6d %9.1f" \
            $index $clock [llength $chain] $label {*}$figures]
        foreach name {leaf later both other length} value $figures {
            dict set totals $label $name [expr {[dict exists $totals $label $name] ? [dict get $totals $label $name] + $value : $value}]
        }
    }
    puts $channel "chain $index clock $clock length [llength $order]"
    foreach flop $order {
        puts $channel "  [$flop getName]"
    }
    incr index
}
close $channel
foreach label {before after} {
    puts [format "Scan order       %-5s %-8s %6d  %-6s %6d %7d %7d %6d %9.1f" all "" \
        [llength [dict keys $leaf_of]] $label {*}[dict values [dict get $totals $label]]]
}
