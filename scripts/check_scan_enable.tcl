# ============================================================================
# check_scan_enable.tcl    Scan enable tree timed against the shift period
# ============================================================================

source flow/settings.tcl
set_thread_count 4

set corner $::env(CORNER)
set libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(SCAN_EN_DB)
set ::clock_tree_built 1
read_sdc $sdc_shift
read_spef $::env(SCAN_EN_SPEF)

# The shift constraints hold the scan flops' enables at 1, as sign-off
# times them. That case analysis is taken off, so that scan_en is timed to
# the flops as an input on clk with its 4.0 ns budget. To the chain on
# apb_clk it is bounded by the rest of the 10 ns shift period instead.
unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_max_delay 6000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_clk]

if {[info exists ::env(FAULTS)]} {
    source $::env(FAULTS)
}

# -----------------------------------------------------------------------------
# Endpoints of scan_en
# -----------------------------------------------------------------------------

# Every scan flop and every clock gate has a scan enable pin on the tree,
# but the spare flops, whose enables are tied.
set expected 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_*_flop [$inst getName]]} {
        continue
    }
    if {[string match SDF* $master] || [string match ICG* $master]} {
        incr expected
    }
}

# Hold is not checked between the clocks, so the flops on apb_clk have no
# hold endpoint.
set apb_flops [llength [all_registers -clock apb_clk]]
set reached [dict create setup $expected hold [expr {$expected - $apb_flops}]]

set faults {}
set lines {}
foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
    set count [llength $paths]
    set worst 1e9
    set failing 0
    set latest 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            incr failing
        }
        set latest [expr {max($latest, [get_property $path arrival])}]
    }
    if {$count != [dict get $reached $check]} {
        lappend faults "$check: scan_en reaches $count endpoints, expected [dict get $reached $check]"
    }
    if {$count > 0 && $failing > 0} {
        lappend faults [format "%s: %d endpoints fail, worst %.1f ps" $check $failing $worst]
    }
    lappend lines [format "%-2s %-5s %6d endpoints  worst slack %8.1f ps  latest arrival %7.1f ps  failing %d" \
        $corner $check $count [expr {$count ? $worst : 0.0}] $latest $failing]
}

# -----------------------------------------------------------------------------
# Hold of the chain on apb_clk
# -----------------------------------------------------------------------------

# The SoC changes scan_en at least 200 ps after the apb_clk edge before the
# one that is to take the new level. That is timed as hold at the SE pins
# of the scan flops on apb_clk, with an input delay counted from the edge
# at the apb_clk port and the tree's arrival at the flops. It is added
# last, so that the clk paths above keep their endpoint counts.
set apb_change_delay 200.0   ;# ps after the apb_clk edge
set apb_chain [lsearch -exact $scan_chain_clocks apb_clk]
set chain_label "chain $apb_chain"

set chain_pins {}
foreach cell [all_registers -clock apb_clk] {
    if {[string match SDF* [get_property $cell ref_name]]} {
        lappend chain_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    }
}
if {[llength $chain_pins] == 0} {
    lappend faults "$chain_label hold: no scan flop on apb_clk"
} else {
    set_input_delay -clock apb_clk -min $apb_change_delay -add_delay [get_ports scan_en]
    set paths [find_timing_paths -from [get_ports scan_en] -to $chain_pins -path_delay min \
        -group_path_count 1000000 -endpoint_path_count 1]
    set worst 1e9
    set earliest 1e9
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set earliest [expr {min($earliest, [get_property $path arrival])}]
        if {$slack < 0} {
            incr failing
        }
    }
    set count [llength $paths]
    if {$count != [llength $chain_pins]} {
        lappend faults "$chain_label hold: scan_en reaches $count of [llength $chain_pins] SE pins on apb_clk"
    }
    if {$count > 0 && $failing > 0} {
        lappend faults [format "%s hold: %d endpoints fail, worst %.1f ps, with scan_en %.0f ps after the apb_clk edge" \
            $chain_label $failing $worst $apb_change_delay]
    }
    lappend lines [format "%-2s hold  %6d endpoints  worst slack %8.1f ps  earliest arrival %6.1f ps  failing %d  (%s on apb_clk, %.0f ps after its edge)" \
        $corner $count [expr {$count ? $worst : 0.0}] [expr {$count ? $earliest : 0.0}] $failing \
        $chain_label $apb_change_delay]
}

# Slew on the scan enable tree, now that it switches. The report's lines
# must agree with the timer's count, so that a report in another form
# cannot pass as free of violations.
with_output_to_variable text {
    report_check_types -max_slew -violators
}
set slew_violators [sta::max_slew_violation_count]
set slew_lines [regexp -all -line {\(VIOLATED\)} $text]
if {$slew_lines != $slew_violators} {
    lappend faults "slew: the report lists $slew_lines pins over their limit, the timer counts $slew_violators"
}
if {$slew_violators > 0} {
    lappend faults "$slew_violators pins over their slew limit"
}
lappend lines [format "%-2s slew  %6d pins over their slew limit" $corner $slew_violators]

puts "Scan enable timing of $::env(SCAN_EN_DB)"
foreach line $lines {
    puts $line
}
foreach fault $faults {
    puts "FAIL  $fault"
}
if {[llength $faults] > 0} {
    puts "scan enable: FAIL at $corner"
    exit 1
}
puts "scan enable: PASS at $corner"
