# =============================================================================
# scan_order.tcl    Scan chain order along the clock tree
# =============================================================================

set scan_breaks_max    [llength $scan_chain_clocks]    ;# one a chain, into its last flop's leaf
set scan_breaks_listed 5                               ;# named in the log

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

# Spare flops hang on the same leaves but lie on no chain, so only the
# flops of the placement's report are ordered.
set chain_file $report_dir/scan_chains.txt
if {![file isfile $chain_file]} {
    error "scan chain report $chain_file not found"
}
set channel [open $chain_file]
set listed {}
set chain_of [dict create]
set index -1
foreach line [split [read $channel] \n] {
    if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+)$} $line -> number clock length]} {
        incr index
        if {$number != $index || $clock ne [lindex $scan_chain_clocks $index]} {
            error "$chain_file: chain $number on $clock, expected chain $index on [lindex $scan_chain_clocks $index]"
        }
        lappend listed {}
        set expected($index) $length
    } elseif {[regexp {^  (\S+)$} $line -> name] && $index >= 0} {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "$chain_file: flop $name not in the database"
        }
        if {[dict exists $chain_of $flop]} {
            error "$chain_file: flop $name listed twice"
        }
        dict set chain_of $flop $index
        lset listed $index end+1 $flop
    } elseif {$line ne ""} {
        error "$chain_file: line not understood: $line"
    }
}
close $channel
if {[llength $listed] != [llength $scan_chain_clocks]} {
    error "$chain_file lists [llength $listed] chains, the constraints [llength $scan_chain_clocks]"
}
for {set index 0} {$index < [llength $listed]} {incr index} {
    if {[llength [lindex $listed $index]] != $expected($index) || $expected($index) == 0} {
        error "$chain_file: chain $index lists [llength [lindex $listed $index]] flops of $expected($index)"
    }
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

# Scan source of a net, through buffers and inverter pairs
proc scan_source {net} {
    set inverted 0
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && !$inverted} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[dict exists $::chain_of $inst] && [[$driver getMTerm] getName] eq "QN" && !$inverted} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
            break
        }
        set inverted [expr {$inverted ^ ($kind eq "INV")}]
        set net [[$inst getFirstInput] getNet]
    }
    return [list none [$net getName]]
}

# Chains as the database connects them
proc stitched_chains {} {
    set next [dict create]
    dict for {flop index} $::chain_of {
        set net [[$flop findITerm SI] getNet]
        if {$net eq "NULL"} {
            error "scan input of [$flop getName] is unconnected"
        }
        set source [scan_source $net]
        if {[lindex $source 0] eq "none"} {
            error "scan input of [$flop getName] is not driven by a chain flop or port ([lindex $source 1])"
        }
        if {[dict exists $next $source]} {
            error "[lindex $source 1] drives two scan inputs"
        }
        dict set next $source $flop
    }
    set chains {}
    for {set index 0} {$index < [llength $::listed]} {incr index} {
        set scan_out [$::block findBTerm "scan_out\[$index\]"]
        if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
            error "port scan_out\[$index\] is missing or unconnected"
        }
        lassign [scan_source [$scan_out getNet]] kind tail
        if {$kind ne "flop"} {
            error "scan_out\[$index\] is not driven by a chain flop"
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
        if {[lsort $flops] ne [lsort [lindex $::listed $index]]} {
            error "chain $index connects [llength $flops] flops, not the [llength [lindex $::listed $index]] listed"
        }
        lappend chains $flops
    }
    return $chains
}

set chains [stitched_chains]

# One clock a chain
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
# Pins, leaves and arrivals
# -----------------------------------------------------------------------------

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set port_xy [dict create]
for {set index 0} {$index < [llength $chains]} {incr index} {
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        set box [[$block findBTerm $name] getBBox]
        dict set port_xy $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Leaves and arrivals at FF
# Scan input hold is tightest at FF. A leaf's arrival is the mean over the
# chain flops that it clocks.
set input_xy   [dict create]
set output_xy  [dict create]
set leaf_of    [dict create]
set leaf_flops [dict create]
set arrival_of [dict create]
foreach flops $chains clock $scan_chain_clocks {
    foreach flop $flops {
        lassign [[$flop findITerm SI] getAvgXY] ok x y
        dict set input_xy $flop [list $x $y]
        lassign [[$flop findITerm QN] getAvgXY] ok x y
        dict set output_xy $flop [list $x $y]
        set leaf [[$flop findITerm CLK] getNet]
        dict set leaf_of $flop $leaf
        dict lappend leaf_flops $leaf $flop
        with_output_to_variable text {
            report_arrival -scene func_ff -digits 3 [get_pins [$flop getName]/CLK]
        }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising $clock arrival at [$flop getName]/CLK at FF"
        }
        dict set arrival_of $flop [expr {($early + $late) / 2.0}]
    }
}
set leaf_arrival [dict create]
dict for {leaf flops} $leaf_flops {
    set total 0.0
    foreach flop $flops {
        set total [expr {$total + [dict get $arrival_of $flop]}]
    }
    dict set leaf_arrival $leaf [expr {$total / [llength $flops]}]
}

# -----------------------------------------------------------------------------
# New order
# -----------------------------------------------------------------------------

# A hop keeps the rule when it stays on one leaf or goes from a later leaf
# to an earlier one, so that no launch clock trails its capture clock by
# more than the spread of one leaf. Only one order of leaves keeps it
# everywhere: latest first, each leaf whole. The last flop stays last,
# because placement chose it so that no chain ends on the first stage of a
# synchronizer, and it lies beside scan_out. Its leaf is walked last, so
# the hop into that leaf breaks the rule unless the leaf is the chain's
# earliest: at most one hop for each chain.
set orders {}
set index 0
foreach flops $chains {
    set tail [lindex $flops end]
    set members [dict create]
    foreach flop $flops {
        dict lappend members [dict get $leaf_of $flop] $flop
    }
    set tail_leaf [dict get $leaf_of $tail]
    set ranked {}
    foreach leaf [dict keys $members] {
        if {$leaf ne $tail_leaf} {
            lappend ranked [list $leaf [dict get $leaf_arrival $leaf]]
        }
    }
    set sequence [lmap item [lsort -real -decreasing -index 1 $ranked] {lindex $item 0}]
    lappend sequence $tail_leaf

    # Walk of each leaf
    # In nearest the last hop, out nearest the next leaf, nearest neighbour
    # between, then 2-opt with both ends held.
    set order {}
    set here [dict get $port_xy "scan_in\[$index\]"]
    for {set k 0} {$k < [llength $sequence]} {incr k} {
        set leaf [lindex $sequence $k]
        set left [dict get $members $leaf]
        if {$leaf eq $tail_leaf} {
            set last $tail
        } else {
            set best {}
            foreach flop $left {
                foreach next [dict get $members [lindex $sequence $k+1]] {
                    set gap [distance [dict get $output_xy $flop] [dict get $input_xy $next]]
                    if {$best eq "" || $gap < [lindex $best 0]} {
                        set best [list $gap $flop]
                    }
                }
            }
            set last [lindex $best 1]
        }
        set path {}
        if {[llength $left] > 1} {
            set left [lsearch -all -inline -exact -not $left $last]
        }
        while {[llength $left] > 0} {
            set best {}
            foreach flop $left {
                set gap [distance $here [dict get $input_xy $flop]]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $flop]
                }
            }
            set flop [lindex $best 1]
            set left [lsearch -all -inline -exact -not $left $flop]
            lappend path $flop
            set here [dict get $output_xy $flop]
        }
        if {[lindex $path end] ne $last} {
            lappend path $last
        }

        # 2-opt on cell middles
        set middles [lmap flop $path {
            lassign [dict get $input_xy $flop] xi yi
            lassign [dict get $output_xy $flop] xo yo
            list [expr {($xi + $xo) / 2.0}] [expr {($yi + $yo) / 2.0}]
        }]
        set improved 1
        while {$improved} {
            set improved 0
            for {set i 1} {$i < [llength $path] - 2} {incr i} {
                for {set j [expr {$i + 1}]} {$j < [llength $path] - 1} {incr j} {
                    set before [lindex $middles $i-1]
                    set first  [lindex $middles $i]
                    set second [lindex $middles $j]
                    set after  [lindex $middles $j+1]
                    set change [expr {[distance $before $second] + [distance $first $after]
                                      - [distance $before $first] - [distance $second $after]}]
                    if {$change < -1e-6} {
                        set path    [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                        set middles [lreplace $middles $i $j {*}[lreverse [lrange $middles $i $j]]]
                        set improved 1
                    }
                }
            }
        }
        lappend order {*}$path
        set here [dict get $output_xy [lindex $path end]]
    }
    if {[lsort $order] ne [lsort $flops] || [lindex $order end] ne $tail} {
        error "scan chain $index: the walk lost or moved flops"
    }
    lappend orders $order
    incr index
}

# The bad input of the hop check, tests/cases/scan_order_faults.tcl,
# spoils the new order here.
if {[llength [info procs scan_order_fault]] > 0} {
    set orders [scan_order_fault $orders]
}

# -----------------------------------------------------------------------------
# Scan inputs
# -----------------------------------------------------------------------------

# The first flop takes the net that fed the old first flop, behind the
# scan_in port buffer. Buffers and inverters that repair put on the old hops
# are removed once nothing reads them.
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
    while {[$net getBTermCount] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        set driver [$net getFirstOutput]
        if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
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
# Check
# -----------------------------------------------------------------------------

# Chains traced again
set stitched [stitched_chains]
for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $stitched $index] ne [lindex $orders $index]} {
        error "scan chain $index in the database differs from its new order"
    }
    if {[lindex $stitched $index end] ne [lindex $chains $index end]} {
        error "scan chain $index ends on another flop"
    }
}

# -----------------------------------------------------------------------------
# Hops
# -----------------------------------------------------------------------------

# Hop classes and lengths
set breaks {}
set totals [dict create]
set table {}
set index 0
foreach flops $chains order $stitched clock $scan_chain_clocks {
    foreach label {before after} chain [list $flops $order] {
        set leaf 0
        set later 0
        set against 0
        set worst 0.0
        set length 0
        for {set k 1} {$k < [llength $chain]} {incr k} {
            set launch  [lindex $chain $k-1]
            set capture [lindex $chain $k]
            incr length [distance [dict get $output_xy $launch] [dict get $input_xy $capture]]
            set from [dict get $leaf_of $launch]
            set to   [dict get $leaf_of $capture]
            set lag  [expr {[dict get $leaf_arrival $to] - [dict get $leaf_arrival $from]}]
            if {$from eq $to} {
                incr leaf
            } elseif {$lag <= 0.0} {
                incr later
            } else {
                incr against
                set worst [expr {max($worst, $lag)}]
                if {$label eq "after"} {
                    lappend breaks [format "%-5d %5d %6.1f  %s (%s, %.1f ps) to %s (%s, %.1f ps)" \
                        $index $k $lag [$launch getName] [$from getName] [dict get $leaf_arrival $from] \
                        [$capture getName] [$to getName] [dict get $leaf_arrival $to]]
                }
            }
        }
        set ports [expr {[distance [dict get $port_xy "scan_in\[$index\]"] [dict get $input_xy [lindex $chain 0]]]
                         + [distance [dict get $output_xy [lindex $chain end]] [dict get $port_xy "scan_out\[$index\]"]]}]
        set figures [list $leaf $later $against $worst [expr {double($length) / $dbu}] [expr {double($ports) / $dbu}]]
        lappend table [format "%-5d %-8s %6d  %-6s %6d %6d %6d %6.1f %9.1f %7.1f" \
            $index $clock [llength $chain] $label {*}$figures]
        foreach name {leaf later against worst hops ports} value $figures {
            if {![dict exists $totals $label $name]} {
                dict set totals $label $name $value
            } elseif {$name eq "worst"} {
                dict set totals $label $name [expr {max([dict get $totals $label $name], $value)}]
            } else {
                dict set totals $label $name [expr {[dict get $totals $label $name] + $value}]
            }
        }
    }
    incr index
}
foreach label {before after} {
    lappend table [format "%-5s %-8s %6d  %-6s %6d %6d %6d %6.1f %9.1f %7.1f" all "" \
        [dict size $leaf_of] $label {*}[dict values [dict get $totals $label]]]
}
set header [format "%-5s %-8s %6s  %-6s %6s %6s %6s %6s %9s %7s" \
    Chain Clock Flops Order Leaf Later Break "Lag ps" "Hops um" "Port um"]

# Added load on the QN nets
set pin_load 0.0
foreach flop [dict keys $leaf_of] {
    set master [[$flop getMaster] getName]
    if {![info exists si_load($master)]} {
        set pins [get_lib_pins -quiet *_SS_*/$master/SI]
        if {[llength $pins] == 0} {
            error "no SS library pin $master/SI"
        }
        set si_load($master) [get_property [lindex $pins 0] capacitance]
    }
    set pin_load [expr {$pin_load + $si_load($master)}]
}
set wire_load [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]    ;# fF per um
set hop_load  [expr {$wire_load * [dict get $totals after hops]}]
set load_line [format "%.1f fF: %d SI pins %.1f fF at SS, hop wire %.1f fF at %.3f fF/um" \
    [expr {$pin_load + $hop_load}] [dict size $leaf_of] $pin_load $hop_load $wire_load]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

puts "Scan order       hops within a leaf, from a later to an earlier leaf at FF, and against that rule"
puts "Scan order       with their largest lag; length of the hops QN to SI and of the port legs, Manhattan"
puts "Scan order       $header"
foreach line $table {
    puts "Scan order       $line"
}
puts "Scan load        $load_line"

set channel [open $report_dir/4_cts_scan_chains.txt w]
set index 0
foreach order $stitched clock $scan_chain_clocks {
    puts $channel "chain $index clock $clock length [llength $order]"
    foreach flop $order {
        puts $channel "  [$flop getName]"
    }
    incr index
}
close $channel

set hop_file $report_dir/4_cts_scan_hops.txt
set channel [open $hop_file w]
puts $channel "Scan hops of the chains in $chain_file, before and after the new order"
puts $channel "Leaf arrivals at FF in ps, mean over the chain flops of each leaf; lengths in um, Manhattan"
puts $channel ""
puts $channel $header
foreach line $table {
    puts $channel $line
}
puts $channel ""
puts $channel "Added load on the QN nets $load_line"
puts $channel ""
puts $channel "[llength $breaks] hops against the rule, at most $scan_breaks_max"
puts $channel [format "%-5s %5s %6s  %s" Chain Hop "Lag ps" "Launch flop (leaf, arrival) to capture flop (leaf, arrival)"]
foreach line $breaks {
    puts $channel $line
}
close $channel

foreach line [lrange $breaks 0 [expr {$scan_breaks_listed - 1}]] {
    puts "Scan break       $line"
}
puts [format "Scan order       %d hops against the rule, at most %d, see %s" [llength $breaks] $scan_breaks_max $hop_file]
if {[llength $breaks] > $scan_breaks_max} {
    error "[llength $breaks] scan hops go from an earlier to a later leaf, more than $scan_breaks_max, see $hop_file"
}
