# ============================================================================
# clock_faults.tcl    Clock trees spoiled for the clock report's test
# ============================================================================

set block [ord::get_db_block]

# Changed nets lose their routing, so that the extraction reads no wire
# left at a pin that has moved to another net.
proc clear_net {net} {
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# First flop clock pin behind a clock port, through the tree's buffers
proc first_flop_pin {port} {
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                return $iterm
            }
            if {[regexp {^BUF} [$master getName]]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    error "clock fault: no flop found behind $port"
}

proc delay_chain {cell count args} {
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $cell -buffer_name clock_fault -net_name clock_fault {*}$args
    }
}

# Delay on one clk flop's branch
set flop [first_flop_pin clk]
clear_net [$flop getNet]
delay_chain HB4xp67_ASAP7_75t_L 2 -load_pins [sta::db_to_sta_pin $flop]

# Delay at both roots
# The apb_clk root alone gets delay cells. They lift its flops past the
# insertion limit but keep their skew, so that limit fails by itself.
foreach {port cell count} {clk BUFx4_ASAP7_75t_L 2 apb_clk HB4xp67_ASAP7_75t_L 5} {
    set root [[$block findBTerm $port] getNet]
    clear_net $root
    delay_chain $cell $count -net [$root getName]
}

# One bank's clock pin on the clk port net
# The port net lies ahead of the root delay, so this bank is clocked early.
set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set pin [$inst findITerm clk]
        clear_net [$pin getNet]
        $pin disconnect
        $pin connect $root
        break
    }
}

puts "clock fault: delay at the clk and apb_clk roots and at [[$flop getInst] getName],\
    [$inst getName]/clk on net [$root getName]"
