# =============================================================================
# cts.tcl    Clock trees, SRAM clock schedule and timing repair
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage_scenes 3_place
set_parasitics_model
set_dont_use $dont_use_cells
pad_dense_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The platform's clock wire estimate assumes far more resistance than the M5
# that carries the tree.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# Left on the net, the SRAM clock pins would get a tree of their own, clocked
# well apart from their port registers. They are taken off here and given
# their own drivers once the register tree stands.
set srams {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne [[[$block findBTerm clk] getNet] getName]} {
        error "SRAM [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend srams $inst
}
puts "SRAM clock pins  [llength $srams] taken off clk"

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
    {*}[tool_clock_tree_options $clock_max_skew]

# The trunk, the first levels of the clk tree from the port, gets double
# spacing. Given to every net that drives only tree buffers, the rule took
# the last tracks beside the pair channel that carries the trunk. Double
# width is left out: the router cannot keep it on M4 to M7, whose vias are
# as narrow as the wire, and writes such wires at the least width.
create_ndr -name clock_trunk -spacing "$clock_trunk_layers *2"
set trunk_nets 0
set level_nets [list [[$block findBTerm clk] getNet]]
for {set level 0} {$level < $clock_trunk_levels} {incr level} {
    set next {}
    foreach net $level_nets {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend next [[$inst getFirstOutput] getNet]
            }
        }
    }
    set level_nets $next
}
puts "Clock trunk      $trunk_nets nets in $clock_trunk_levels levels with double spacing"

# -----------------------------------------------------------------------------
# SRAM clock drivers
# -----------------------------------------------------------------------------

estimate_as_extracted
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc sram_pin {sram} {
    return [get_pins [$sram getName]/clk]
}

# Lead at SS and FF over the earliest port register, and how far the pin
# lies ahead of the latest flop at SS, counted as the final report counts
# them.
proc sram_leads {sram} {
    set own_ss [pin_arrival [sram_pin $sram]]
    set own_ff [late_arrival_of [sram_pin $sram] clk ff]
    set earliest_ss 1e9
    set earliest_ff 1e9
    foreach pin $::port_pins($sram) {
        set earliest_ss [expr {min($earliest_ss, [pin_arrival $pin])}]
        set earliest_ff [expr {min($earliest_ff, [late_arrival_of $pin clk ff])}]
    }
    return [list [expr {$earliest_ss - $own_ss}] [expr {$earliest_ff - $own_ff}] [expr {$::latest_flop - $own_ss}]]
}

# Distance under the aim at SS, the skew bound less its guard. Outside the
# guarded window the miss is 100 ps plus the larger shortfall against
# either guard, so that an SRAM whose guarded window is empty is kept in
# the middle of its window, and outside the window itself 1000 ps more.
proc lead_miss {leads} {
    global sram_lead_ff_min sram_skew_ss_max sram_lead_guard
    lassign $leads lead_ss lead_ff ahead
    lassign $sram_lead_guard guard_ff guard_ss
    set short [expr {$sram_lead_ff_min + $guard_ff - $lead_ff}]
    set over  [expr {$ahead - ($sram_skew_ss_max - $guard_ss)}]
    set outside [expr {$lead_ff < $sram_lead_ff_min || $ahead > $sram_skew_ss_max ? 1000.0 : 0.0}]
    if {$short > 0 || $over > 0} {
        return [expr {100.0 + $outside + max($short, $over)}]
    }
    return [expr {-$over}]
}

# Nets of the ungated clk tree, found from the port through buffers alone.
# Nets behind a clock gate are never taps.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getFirstOutput] ne "NULL"} {
        lappend tree_nets $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [[$inst getFirstOutput] getNet]
        }
    }
}
puts "Clock tree       [llength $tree_nets] nets in the ungated clk tree"

# Spare flops on the nearest leaf
# Connected before the tree, the spare flops spread over the whole die and
# the tree builder clustered every sink otherwise, for half as many buffers
# again. Each is hung here on the leaf net of its nearest flop.
set leaf_pins {}
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![$inst isBlock]
                && ![string match ICG* [[$inst getMaster] getName]]} {
            lassign [$iterm getAvgXY] ok x y
            lappend leaf_pins [list $x $y $net]
        }
    }
}
set hung 0
foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] ok pin_x pin_y
    set nearest {}
    foreach pin $leaf_pins {
        lassign $pin x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net]
        }
    }
    if {$nearest eq ""} {
        error "no leaf of the clk tree for [$inst getName]"
    }
    set tie [$clock_pin getNet]
    $tie setDoNotTouch 0
    $clock_pin disconnect
    $tie setDoNotTouch 1
    $clock_pin connect [lindex $nearest 1]
    incr hung
}
puts "Spare flops      $hung hung on the nearest leaf of clk"

# Each SRAM gets a driver beside its clock pin, fed by a small buffer at the
# tap net's pin nearest the SRAM, so that the tree sees one small load and
# not the way to the SRAM. With one buffer at the tap, driving the SRAM pin
# at the end of the way, the delay was mostly wire, which does not shrink at
# FF as the tree's does, and the lead at FF came out at a third of that at
# SS. With one buffer at the pin, the ways loaded the tree and spread the
# flops by 40 ps. Taps are ranked by the arrival at SS that they promise,
# from the arrival at that pin and the way on, and the first few are timed
# in place at both corners. The tap that comes nearest the aim stays.
set buffer_master [$db findMaster $sram_clock_buffer]
set feeder_master [$db findMaster $sram_feed_buffer]
set wire_delay    0.3           ;# ps per um of way from the tap, at SS

# Taps within reach, as {miss tap distance x y promise}, best first.
proc rank_taps {sram target} {
    global dbu tree_nets buffer_delay wire_delay sram_tap_radius
    set buffer $::feeder_of($sram)
    lassign [[$sram findITerm clk] getAvgXY] ok pin_x pin_y
    set ranked {}
    foreach tap $tree_nets {
        set nearest {}
        foreach iterm [$tap getITerms] {
            if {[$iterm getInst] eq $buffer} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $iterm $x $y]
            }
        }
        lassign $nearest distance iterm x y
        if {$nearest eq "" || $distance > $sram_tap_radius} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set promise [expr {[pin_arrival $pin] + $buffer_delay + $wire_delay * $distance}]
        lappend ranked [list [expr {abs($promise - $target)}] $tap $distance $x $y $promise]
    }
    if {[llength $ranked] == 0} {
        error "no clock tree net within $sram_tap_radius um of [$sram getName]"
    }
    return [lsort -real -index 0 $ranked]
}

# Times the SRAM's buffer on one tap on global routes, legalized, since a
# legal site can lie some way off where the tap's pin sits in a macro's
# keep-out. Only the nets that changed are routed again.
proc try_tap {sram candidate} {
    global_route -start_incremental
    lassign $candidate miss tap distance x y promise
    set buffer $::feeder_of($sram)
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $input connect $tap
    set ::tap_of($sram) [list $tap $distance]
    set ::candidate_of($sram) $candidate
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    return [sram_leads $sram]
}

# The guess for the buffer's delay is set from a first tap, timed in place.
# An SRAM chosen again keeps its tap unless another comes nearer the aim.
proc choose_tap {sram} {
    global sram_skew_ss_max sram_lead_guard sram_tap_radius sram_tap_reach sram_tap_tries
    set best {}
    if {[info exists ::candidate_of($sram)]} {
        set best [list [sram_leads $sram] $::candidate_of($sram)]
    }
    set target [expr {$::latest_flop - ($sram_skew_ss_max - [lindex $sram_lead_guard 1])}]
    set ::buffer_delay 45.0
    set sram_tap_radius [lindex $sram_tap_reach 0]
    set first [lindex [rank_taps $sram $target] 0]
    try_tap $sram $first
    set error [expr {[pin_arrival [sram_pin $sram]] - [lindex $first 5]}]
    set ::buffer_delay [expr {min(80.0, max(10.0, $::buffer_delay + $error))}]

    # Where no tap within reach gives the window itself, the reach grows by
    # steps: a long way moves more than a short one once the design is
    # routed again with its hold cells.
    foreach sram_tap_radius $sram_tap_reach {
        foreach candidate [lrange [rank_taps $sram $target] 0 [expr {$sram_tap_tries - 1}]] {
            set leads [try_tap $sram $candidate]
            if {$best eq "" || [lead_miss $leads] < [lead_miss [lindex $best 0]]} {
                set best [list $leads $candidate]
            }
            if {[lead_miss $leads] < $::sram_aim_tolerance} {
                break
            }
        }
        if {[lead_miss [lindex $best 0]] < 1000.0} {
            break
        }
    }
    lassign [try_tap $sram [lindex $best 1]] lead_ss lead_ff ahead
    puts [format "SRAM clock       %-44s lead %5.1f ps SS, %5.1f ps FF, %5.1f ps ahead at SS" \
        [$sram getName] $lead_ss $lead_ff $ahead]
}

# A whole global route, as the routing stage begins with.
proc route_whole {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# Sizes the feeder, then the driver, of an SRAM that no tap brought within
# the tolerance of its aim. Each size is legalized and timed on global
# routes, and the best size of each buffer is kept.
proc trim_sizes {sram} {
    set best [lead_miss [sram_leads $sram]]
    foreach buffer [list $::feeder_of($sram) $::driver_of($sram)] {
        set cell [get_cells [$buffer getName]]
        set kept [[$buffer getMaster] getName]
        foreach master $::sram_trim_buffers {
            global_route -start_incremental
            replace_cell $cell $master
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
            set miss [lead_miss [sram_leads $sram]]
            if {$miss < $best} {
                set best $miss
                set kept $master
            }
        }
        global_route -start_incremental
        replace_cell $cell $kept
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    lassign [sram_leads $sram] lead_ss lead_ff ahead
    puts [format "SRAM trim        %-44s %s and %s, lead %5.1f ps SS, %5.1f ps FF, %5.1f ps ahead at SS" \
        [$sram getName] [[$::feeder_of($sram) getMaster] getName] [[$::driver_of($sram) getMaster] getName] \
        $lead_ss $lead_ff $ahead]
}

foreach sram $srams {
    set port_pins($sram) [sram_port_registers [sram_pin $sram]]
    set name   "[string map {. _ \\ {} [ _ ] _} [$sram getName]]_clock"
    set feeder [odb::dbInst_create $block $feeder_master ${name}_feeder]
    set driver [odb::dbInst_create $block $buffer_master ${name}_driver]
    set way    [odb::dbNet_create $block ${name}_way]
    set net    [odb::dbNet_create $block $name]
    $way setSigType CLOCK
    $net setSigType CLOCK
    lassign [[$sram findITerm clk] getAvgXY] ok pin_x pin_y
    foreach buffer [list $feeder $driver] {
        $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
    }
    [$feeder findITerm Y] connect $way
    [$driver findITerm A] connect $way
    [$driver findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    set feeder_of($sram) $feeder
    set driver_of($sram) $driver
}

# Placement estimates put the SRAM leads up to 10 ps off those of the routed
# layout, mostly on the long ways and the double-spaced trunk, so every tap
# is timed on global routes, and the design stays globally routed from here
# on. A second round takes up the SRAMs that later taps, loading the tree,
# moved off their aim, and the buffers are sized where no tap came within
# the tolerance, and sized again where later sizes moved an SRAM out of its
# guarded window.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
set latest_flop [latest_flop_arrival]
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin arrival_max_rise] == $latest_flop} {
        set latest_pin [get_full_name $pin]
    }
}
puts [format "SRAM clock       latest flop %.1f ps at SS on global routes (%s)" $latest_flop $latest_pin]
foreach sram $srams {
    choose_tap $sram
}
set latest_flop [latest_flop_arrival]
foreach sram $srams {
    if {[lead_miss [sram_leads $sram]] >= 100.0} {
        choose_tap $sram
    }
}
set latest_flop [latest_flop_arrival]
foreach sram $srams {
    if {[lead_miss [sram_leads $sram]] >= $sram_aim_tolerance} {
        trim_sizes $sram
    }
}
set latest_flop [latest_flop_arrival]
foreach sram $srams {
    if {[lead_miss [sram_leads $sram]] >= 100.0} {
        trim_sizes $sram
    }
}

# The hundreds of tries above each route again only the nets that they
# changed, and the routes that they leave drift from those of a whole
# global route, which the routing stage starts from: on run r20's tree a
# whole route read bank 14 9.7 ps later at SS and its lead at FF 4.4 ps
# shorter than the last try had, and the routed layout followed the whole
# route within 2 ps. From a whole route, a try that changes one buffer
# read within 0.7 ps of a whole route of that change. So each SRAM that
# misses its aim on a whole route is sized again from a whole route, and
# those still outside their guarded window once more.
route_whole
set latest_flop [latest_flop_arrival]
foreach limit [list $sram_aim_tolerance 100.0] {
    foreach sram $srams {
        if {[lead_miss [sram_leads $sram]] >= $limit} {
            route_whole
            set latest_flop [latest_flop_arrival]
            if {[lead_miss [sram_leads $sram]] >= $limit} {
                trim_sizes $sram
            }
        }
    }
    route_whole
    set latest_flop [latest_flop_arrival]
}

# The buffers are held where they were timed: later legalization would
# otherwise move them among the cells that repair inserts.
set outside {}
foreach sram $srams {
    foreach buffer [list $feeder_of($sram) $driver_of($sram)] {
        set_dont_touch [list [$buffer getName] [[[$buffer findITerm Y] getNet] getName]]
        $buffer setPlacementStatus FIRM
    }
    lassign $tap_of($sram) tap distance
    lassign [sram_leads $sram] lead_ss lead_ff ahead
    set name [string map {\\ {}} [$sram getName]]
    set verdict [expr {$lead_ff >= $sram_lead_ff_min && $ahead <= $sram_skew_ss_max ? "in window" : "OUTSIDE"}]
    if {$verdict eq "OUTSIDE"} {
        lappend outside [format "%s (lead %.1f ps at SS and %.1f ps at FF, %.1f ps ahead of the latest flop at SS)" \
            $name $lead_ss $lead_ff $ahead]
    }
    puts [format "SRAM clock       %-44s tap %-24s %5.1f um  lead %5.1f ps SS, %5.1f ps FF, %5.1f ps ahead at SS  %s" \
        $name [$tap getName] $distance $lead_ss $lead_ff $ahead $verdict]
}
if {[llength $outside] > 0} {
    error [format "%d SRAMs outside the window on global routes (lead at least %.1f ps at FF, at most %.1f ps ahead of the latest flop at SS): %s" \
        [llength $outside] $sram_lead_ff_min $sram_skew_ss_max [join $outside {, }]]
}

# -----------------------------------------------------------------------------
# Clock tree held
# -----------------------------------------------------------------------------

# Every cell of both clock trees, clock gates and SRAM clock buffers among
# them, is fixed in place and kept from resizing from here on, so later
# repair and legalization leave the tree as timed. Spare flops, which the
# tree builder had to be free to connect, are kept from here on too.
set held 0
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm apb_clk] getNet]]
set seen [dict create]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isBlock] || [dict exists $seen $inst]
                || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        dict set seen $inst 1
        $inst setDoNotTouch 1
        $inst setPlacementStatus FIRM
        incr held
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
            lappend pending $output
        }
    }
}
set spare_flops_held 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops_held
    }
}
puts "Clock tree       $held tree cells fixed and kept, $spare_flops_held spare flops kept"

# -----------------------------------------------------------------------------
# Clock figures
# -----------------------------------------------------------------------------

set clock_lines [clock_figures "after the tree"]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate through a buffer tree of its
# own, which neither clock nor repair shares.
set fanouts {}
set levels 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    set levels [expr {max($levels, $level)}]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend pending [list [[$inst getFirstOutput] getNet] [expr {$level + 1}]]
        }
    }
    lappend fanouts $loads
}
puts [format "Scan enable      %d nets in %d levels, largest fanout %d" \
    [llength $fanouts] $levels [tcl::mathfunc::max {*}$fanouts]]

# Nets changed from here on are routed again before timing repair, so that
# repair starts from global routes of the netlist as it then stands.
global_route -start_incremental

# -----------------------------------------------------------------------------
# Scan chain order
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_order.tcl]

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

global_route -end_incremental
estimate_parasitics -global_routing

# The port budgets count from the tree as it now stands.
read_modes
report_scene_timing 4_cts_tree

# Repair works on global routes, and the nets that it changes are routed
# again when the incremental route closes. Setup repair takes out no
# buffer, because it took out the buffer of the rst_n port, which sign-off
# wants on every port that switches.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Port buffers as delay cells
# An input whose paths miss the hold margin gets a delay cell in place of
# its port buffer, the smallest that meets the margin, as long as the
# input's setup slack at SS stays over the setup margin. One cell then
# delays every path of the bit, where hold repair would pad each end.
proc port_slack {port delay} {
    set worst {}
    foreach scene $::scenes {
        foreach path [find_timing_paths -from $port -path_delay $delay -scenes $scene -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set delayed 0
set port_hold_cells [dict create]
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set hold [port_slack $port min]
    if {$hold eq "" || $hold >= $global_route_hold_margin} {
        continue
    }
    set loads [[[$block findBTerm [get_full_name $port]] getNet] getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {[$buffer isDoNotTouch] || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
        continue
    }
    set cell [get_cells [$buffer getName]]
    set kept [[$buffer getMaster] getName]
    set kept_hold $hold
    foreach master $hold_buffer_cells {
        replace_cell $cell $master
        set setup [port_slack $port max]
        if {$setup ne "" && $setup < $setup_margin} {
            break
        }
        set kept $master
        set kept_hold [port_slack $port min]
        if {$kept_hold >= $global_route_hold_margin} {
            break
        }
    }
    replace_cell $cell $kept
    if {[string match HB* $kept]} {
        odb::dbBoolProperty_create $buffer hold_repair 1
        dict incr port_hold_cells $kept
        incr delayed
    }
}
puts "Port delay cells $delayed port buffers made delay cells: $port_hold_cells"

repair_hold $global_route_hold_margin
repair_timing -setup -setup_margin 0 -skip_buffer_removal

# Slew, capacitance and fanout after the last timing repair
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/4_cts_congestion.rpt
check_placement -verbose

set overflow [routing_overflow $report_dir/4_cts_overflow.txt]
puts "Overflow         $overflow tracks over capacity after repair"

# A few tracks over capacity are left to the routing stage, which routes
# the design whole, spreads the cells beside a gcell over capacity and
# starts detailed routing only within capacity. More than 10 tracks stop
# the run.
if {$overflow > 10} {
    error "global route overflows by $overflow tracks, see $report_dir/4_cts_congestion.rpt"
}
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_scene_timing 4_cts
set repaired_lines [clock_figures "after repair"]
lappend clock_lines {*}$repaired_lines
set channel [open $report_dir/4_cts_clock.txt w]
foreach line $clock_lines {
    puts $channel $line
}
close $channel

check_clock_skew "after repair"
set outside [report_sram_inputs 4_cts]
if {$outside > 0} {
    error "$outside SRAMs outside the window after repair, see $report_dir/4_cts_srams.txt"
}

cell_shares
report_design_area
save_stage 4_cts
