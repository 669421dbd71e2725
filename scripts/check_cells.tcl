# ============================================================================
# check_cells.tcl    Hold cell area, SLVT share and utilization
# ============================================================================

source flow/settings.tcl
set_thread_count 4

set max_hold_percent 10.0
set max_slvt_percent 35.0
set frozen_outline   {303.48 151.74}   ;# um
set start_range      {51.0 53.0}       ;# percent of the outline

foreach name {CELL_DB NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "cell check: $name is not set"
    }
    if {![file exists $::env($name)]} {
        error "cell check: $::env($name) not found"
    }
}
set database $::env(CELL_DB)

switch -- [file extension $database] {
    .odb    { read_db $database }
    .def    { load_lefs; read_def $database }
    default { error "cell check: $database is neither .odb nor .def" }
}

if {[info exists ::env(FAULTS)]} {
    source $::env(FAULTS)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------

set cell_count  0
set cell_area   0.0
set macro_area  0.0
set slvt_count  0
set slvt_area   0.0
set hold_count  0
set hold_area   0.0
set hold_masters {}
set unknown_vt  {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[is_physical $master]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]

    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_count
        set slvt_area [expr {$slvt_area + $area}]
    } elseif {![regexp {_ASAP7_75t_[LR]$} $name]} {
        lappend unknown_vt $name
    }

    if {[is_hold_cell $inst]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters $name
    }
}
if {$cell_count == 0} {
    error "cell check: $database holds no standard cells"
}

# ----------------------------------------------------------------------------
# Start utilization
# ----------------------------------------------------------------------------

# The outline was frozen at RTL freeze, and the synthesized netlist, cells
# and macros, must fill 51% to 53% of it. Cell lines of the netlist read
# "MASTER NAME (".
set netlist_area 0.0
set netlist_cells 0
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            close $channel
            error "cell check: netlist master $master_name has no LEF view"
        }
        set netlist_area [expr {$netlist_area + [master_area $master]}]
        incr netlist_cells
    }
}
close $channel
if {$netlist_cells == 0} {
    error "cell check: no cells read from $::env(NETLIST)"
}

lassign $frozen_outline frozen_width frozen_height
set die [$block getDieArea]
set layout_width  [expr {[$die dx] / double($dbu)}]
set layout_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set hold_percent  [expr {100.0 * $hold_area / $cell_area}]
set slvt_percent  [expr {100.0 * $slvt_count / $cell_count}]
set start_percent [expr {100.0 * $netlist_area / ($frozen_width * $frozen_height)}]
set placed_percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set results {}
proc verdict {check pass figure limit} {
    lappend ::results [format "%-4s  %-12s %-58s %s" [expr {$pass ? "PASS" : "FAIL"}] $check $figure $limit]
}

verdict hold [expr {$hold_percent < $max_hold_percent}] \
    [format "%d cells, %.1f of %.1f um2 of cells, %.2f%%" $hold_count $hold_area $cell_area $hold_percent] \
    [format "under %.0f%%" $max_hold_percent]

verdict slvt [expr {$slvt_percent <= $max_slvt_percent && [llength $unknown_vt] == 0}] \
    [format "%d of %d cells, %.2f%% (%.2f%% of area)" $slvt_count $cell_count $slvt_percent \
        [expr {100.0 * $slvt_area / $cell_area}]] \
    [format "at most %.0f%%" $max_slvt_percent]

# The settings must give the same outline and range, or the next layout
# would not have them.
lassign $start_range start_low start_high
lassign $start_utilization_range settings_low settings_high
set settings_pass [expr {abs($die_width - $frozen_width) < 1e-3 && abs($die_height - $frozen_height) < 1e-3
                         && abs(100.0 * $settings_low - $start_low) < 1e-6
                         && abs(100.0 * $settings_high - $start_high) < 1e-6}]
set outline_pass [expr {$settings_pass && $start_percent >= $start_low && $start_percent <= $start_high
                        && abs($layout_width - $frozen_width) < 1e-3 && abs($layout_height - $frozen_height) < 1e-3}]
verdict utilization $outline_pass \
    [format "start %.2f%%, placed %.2f%%, die %.2f x %.2f um" \
        $start_percent $placed_percent $layout_width $layout_height] \
    [format "start %.0f%% to %.0f%%, die %.2f x %.2f um" $start_low $start_high $frozen_width $frozen_height]

puts "Cell checks of $database"
foreach line $results {
    puts $line
}
puts "Hold cells: $hold_count"
if {[dict size $hold_masters] > 0} {
    puts "Hold cells by master: $hold_masters"
}
if {[llength $unknown_vt] > 0} {
    puts "Masters of no known threshold: [lrange [lsort -unique $unknown_vt] 0 9]"
}
if {!$settings_pass} {
    puts "flow/settings.tcl gives a $die_width x $die_height um outline and start utilization $start_utilization_range"
}

if {[llength [lsearch -all -inline $results FAIL*]] > 0} {
    puts "cell check: FAIL"
    exit 1
}
puts "cell check: PASS"
