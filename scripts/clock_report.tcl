# ============================================================================
# clock_report.tcl    Clock insertion delay and skew by sink group
# ============================================================================

source flow/settings.tcl
set_thread_count 4

set max_insertion 350.0
set max_skew      80.0

foreach name {CLOCK_DB CORNER MODE CLOCK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock report: $name is not set"
    }
}
set database $::env(CLOCK_DB)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set table    $::env(CLOCK_TABLE)

# ----------------------------------------------------------------------------
# Corner and mode
# ----------------------------------------------------------------------------

# The SRAM views are typical only, so both corners read the same files.
switch -- $corner {
    ss      { set libs $slow_libs }
    ff      { set libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}] }
    default { error "clock report: corner $corner is neither ss nor ff" }
}
switch -- $mode {
    func    { set sdc $sdc_func }
    shift   { set sdc $sdc_shift }
    default { error "clock report: mode $mode is neither func nor shift" }
}
foreach file [concat $libs [list $database $sdc]] {
    if {![file exists $file]} {
        error "clock report: $file not found"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $libs {
    read_liberty $lib
}
switch -- [file extension $database] {
    .odb    { read_db $database }
    .def    { load_lefs; read_def $database }
    default { error "clock report: $database is neither .odb nor .def" }
}
set block [ord::get_db_block]

if {[info exists ::env(FAULTS)]} {
    source $::env(FAULTS)
}

# The constraints propagate the clocks once this is set. A warning while
# reading them is fatal, as in the flow.
set ::clock_tree_built 1
with_output_to_variable messages {
    read_sdc $sdc
}
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
    error "clock report: problems while reading $sdc"
}

# A routed database is extracted, a placed one estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set_parasitics_model
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every register and every SRAM clock pin must belong to exactly one of the
# two clocks, and the SRAMs to clk.
set faults {}
set sinks {}
set claimed 0
foreach clock {clk apb_clk} {
    set groups [dict create flops {} srams {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} {
            lappend faults "$name has no instance in the database"
            continue
        }
        set group [expr {[[$inst getMaster] isBlock] ? "srams" : "flops"}]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend faults "$name has no clock arrival ($arrival)"
            continue
        }
        dict lappend groups $group $arrival
        incr claimed
    }
    dict set sinks $clock $groups
}
if {[llength [dict get $sinks apb_clk srams]] > 0} {
    lappend faults "SRAM clock pins on apb_clk"
}

set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        incr registers
    }
}
if {$claimed != $registers} {
    lappend faults "$registers registers and SRAMs, of which $claimed are clocked by clk or apb_clk"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set rows {}
set failed 0
proc add_row {clock group arrivals} {
    if {[llength $arrivals] == 0} {
        lappend ::faults "$clock has no $group"
        return
    }
    set low   [tcl::mathfunc::min {*}$arrivals]
    set high  [tcl::mathfunc::max {*}$arrivals]
    set skew  [expr {$high - $low}]
    set pass  [expr {$high <= $::max_insertion && $skew <= $::max_skew}]
    if {!$pass} {
        incr ::failed
    }
    lappend ::rows [format "%-6s %-6s %-8s %-6s %6d %8.1f %8.1f %7.1f  %s" \
        $::corner $::mode $clock $group [llength $arrivals] $low $high $skew \
        [expr {$pass ? "PASS" : "FAIL"}]]
}

set core [dict get $sinks clk]
add_row clk flops [dict get $core flops]
add_row clk srams [dict get $core srams]
add_row clk all   [concat [dict get $core flops] [dict get $core srams]]
add_row apb_clk flops [dict get $sinks apb_clk flops]

set new_table [expr {![file exists $table] || [file size $table] == 0}]
set channel [open $table a]
if {$new_table} {
    puts $channel "Clock report of $database, parasitics $parasitics."
    puts $channel "Insertion is the late rising clock arrival at each sink, with the derates of the"
    puts $channel "mode's constraints. Skew is the spread of insertion within the group. Limits:"
    puts $channel [format "insertion at most %.0f ps, skew at most %.0f ps." $max_insertion $max_skew]
    puts $channel ""
    puts $channel "Corner Mode   Clock    Sinks   Count  Min ps   Max ps   Skew ps  Result"
}
foreach row $rows {
    puts $channel $row
    puts $row
}
foreach fault $faults {
    puts $channel [format "%-6s %-6s FAIL  %s" $corner $mode $fault]
    puts "FAIL  $fault"
}
close $channel

if {$failed || [llength $faults]} {
    puts "clock report: FAIL at $corner $mode"
    exit 1
}
puts "clock report: PASS at $corner $mode"
