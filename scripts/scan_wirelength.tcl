# ============================================================================
# scan_wirelength.tcl    Length and load of the scan hops
# ============================================================================

source flow/settings.tcl

proc fail {message} {
    puts "scan wirelength: FAIL, $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if {![info exists ::env(WIRELENGTH_DB)] || ![file isfile $::env(WIRELENGTH_DB)]} {
    fail "WIRELENGTH_DB is not set or not found"
}
set chain_file [expr {[info exists ::env(WIRELENGTH_CHAINS)] ? $::env(WIRELENGTH_CHAINS) : "$report_dir/4_cts_scan_chains.txt"}]
if {![file isfile $chain_file]} {
    fail "chain report $chain_file not found"
}
load_libraries
read_db $::env(WIRELENGTH_DB)
set_parasitics_model
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains in the order of the report
set channel [open $chain_file]
set chains {}
set listed [dict create]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain ([0-9]+) clock \S+ length ([0-9]+)$} $line -> index length]} {
        if {$index != [llength $chains]} {
            fail "$chain_file lists chain $index after [llength $chains] chains"
        }
        lappend chains {}
        set expected($index) $length
    } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains] > 0} {
        set flop [$block findInst $name]
        if {$flop eq "NULL" || [dict exists $listed $flop]} {
            fail "flop $name of $chain_file is missing or listed twice"
        }
        dict set listed $flop 1
        lset chains end end+1 $flop
    } elseif {$line ne ""} {
        fail "line of $chain_file not understood: $line"
    }
}
close $channel
if {[llength $chains] != [llength $scan_chain_clocks]} {
    fail "$chain_file lists [llength $chains] chains, the constraints [llength $scan_chain_clocks]"
}
for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[llength [lindex $chains $index]] != $expected($index) || $expected($index) == 0} {
        fail "chain $index of $chain_file lists [llength [lindex $chains $index]] flops of $expected($index)"
    }
}

# -----------------------------------------------------------------------------
# Hops
# -----------------------------------------------------------------------------

# Scan source of a net, back through buffers, hold cells and inverter pairs
proc scan_source {net} {
    set inverted 0
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && !$inverted} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[dict exists $::listed $inst] && [[$driver getMTerm] getName] eq "QN" && !$inverted} {
            return $inst
        }
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
            break
        }
        set inverted [expr {$inverted ^ ($kind eq "INV")}]
        set net [[$inst getFirstInput] getNet]
    }
    return ""
}

proc pin_distance {from to} {
    lassign [$from getAvgXY] ok x0 y0
    lassign [$to getAvgXY] ok x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc port_distance {name iterm} {
    set box [[$::block findBTerm $name] getBBox]
    lassign [$iterm getAvgXY] ok x y
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Every hop must run from the flop before it in the report, so that the
# lengths are those of the chains as routed.
set hops 0
set hop_length 0
set port_length 0
set nets [dict create]
set index 0
foreach flops $chains {
    set previous "scan_in\[$index\]"
    foreach flop $flops {
        set input [$flop findITerm SI]
        set net [$input getNet]
        if {$net eq "NULL"} {
            fail "[$flop getName]/SI is not connected"
        }
        dict set nets [$net getName] $net
        set source [scan_source $net]
        if {$source ne $previous} {
            fail "[$flop getName]/SI of chain $index is not driven from [expr {[string match scan_in* $previous] ? $previous : [$previous getName]}] as $chain_file lists"
        }
        if {$source eq "scan_in\[$index\]"} {
            incr port_length [port_distance $source $input]
        } else {
            incr hop_length [pin_distance [$source findITerm QN] $input]
            incr hops
        }
        set previous $flop
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL" || [scan_source [$scan_out getNet]] ne $previous} {
        fail "scan_out\[$index\] is not driven by the last flop of chain $index"
    }
    incr port_length [port_distance "scan_out\[$index\]" [$previous findITerm QN]]
    incr index
}

# -----------------------------------------------------------------------------
# Load on the QN nets
# -----------------------------------------------------------------------------

set pin_load 0.0
dict for {flop unused} $listed {
    set master [[$flop getMaster] getName]
    if {![info exists si_load($master)]} {
        set pins [get_lib_pins -quiet */$master/SI]
        if {[llength $pins] == 0} {
            fail "no library pin $master/SI"
        }
        set si_load($master) [get_property [lindex $pins 0] capacitance]
    }
    set pin_load [expr {$pin_load + $si_load($master)}]
}
set wire_load [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]    ;# fF per um
set hop_load  [expr {$wire_load * $hop_length / $dbu}]

# -----------------------------------------------------------------------------
# Routed nets
# -----------------------------------------------------------------------------

# The router gives no length to the branch of one pin, so a net that
# reaches a scan input is counted whole, and most of these are functional
# nets. Nets that reach scan inputs alone, such as those behind a hold
# cell, are counted apart as well.
set all_length 0
set own_length 0
set own_count  0
set unrouted   {}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set length [$wire getLength]
    incr all_length $length
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            incr others
        }
    }
    if {$others == 0} {
        incr own_length $length
        incr own_count
    }
}
if {[llength $unrouted] > 0} {
    fail "[llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "Scan chains      [llength $chains] chains, [dict size $listed] flops, from $chain_file"
puts [format "Scan hops        %.1f um over %d hops, QN to the next SI, Manhattan; port legs %.1f um" \
    [expr {double($hop_length) / $dbu}] $hops [expr {double($port_length) / $dbu}]]
puts [format "Scan load        %.1f fF on the QN nets: %d SI pins %.1f fF at SS, hop wire %.1f fF at %.3f fF/um" \
    [expr {$pin_load + $hop_load}] [dict size $listed] $pin_load $hop_load $wire_load]
puts [format "Routed length    %.1f um on the %d nets that reach a scan input, counted whole" \
    [expr {double($all_length) / $dbu}] [dict size $nets]]
puts [format "Routed length    %.1f um on the %d nets that reach scan inputs alone" \
    [expr {double($own_length) / $dbu}] $own_count]
puts "scan wirelength: done"
