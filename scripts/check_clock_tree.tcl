# ============================================================================
# check_clock_tree.tcl    Clock trees held from 4_cts to 6_final
# ============================================================================

# The tool holds one database at a time, so the check runs twice: MODE=cts
# writes the trees of CTS_DB to CLOCK_TREE_DATA, and MODE=final compares
# FINAL_DB with that file.

set_thread_count 4

# Relative paths count from the root of the repository, wherever the check
# is started.
cd [file dirname [file dirname [file normalize [info script]]]]

set clock_ports {clk apb_clk}
set list_limit  20

proc fail {message} {
    puts "clock tree held: FAIL, $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode       [setting MODE ""]
set cts_db     [setting CTS_DB build/flow/4_cts.odb]
set final_db   [setting FINAL_DB build/flow/6_final.odb]
set data_file  [setting CLOCK_TREE_DATA build/checks/clock_tree_4_cts.data]

switch -- $mode {
    cts     { set database $cts_db }
    final   { set database $final_db }
    default { fail "MODE is \"$mode\", not cts or final" }
}
if {![file exists $database]} {
    fail "$database not found"
}
if {![file exists $cts_db]} {
    fail "$cts_db not found"
}
set cts_stamp [list [file normalize $cts_db] [file size $cts_db] [file mtime $cts_db]]

# ----------------------------------------------------------------------------
# Trees of one database
# ----------------------------------------------------------------------------

# Tree cells are the BUF, INV and ICG cells and the SRAM clock feeders and
# drivers that are reached from a clock port through their clock input (A,
# or CLK of a clock gate) and lead on to at least one sink. Sinks are the
# CLK pins of the other standard cells (flops, latches) and of the clock
# gates, and the clk pins of the macros. Any other pin on a clock net is
# counted, not compared.
read_db $database
set block [ord::get_db_block]

proc tree_input {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {_clock_(feeder|driver)$} [$inst getName]] || [regexp {^(BUF|INV)} $master]} {
        return [$iterm isInputSignal]
    }
    return [expr {[string match ICG* $master] && $pin eq "CLK"}]
}

proc sink_kind {iterm} {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[$inst isBlock]} {
        return [expr {$pin eq "clk" ? "SRAM" : ""}]
    }
    if {$pin ne "CLK"} {
        return ""
    }
    return [expr {[string match ICG* [[$inst getMaster] getName]] ? "clock gate" : "flop"}]
}

set cells  [dict create]
set sinks  [dict create]
set others [dict create]
foreach clock $clock_ports {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no net on clock port $clock in $database"
    }

    # Breadth first, so that every cell comes after the cell that drives it
    set order   {}
    set seen    [dict create]
    set pending [list [$port getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set kind [sink_kind $iterm]
            if {$kind ne ""} {
                dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" [list [$net getName] $clock $kind]
            }
            if {[tree_input $iterm]} {
                lappend order $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {$kind eq "" && ![$iterm isOutputSignal]} {
                dict incr others $clock
            }
        }
    }

    # Leaves first, keeping cells that lead to a sink
    set leads [dict create]
    foreach inst [lreverse $order] {
        set keep 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[sink_kind $load] ne "" || [dict exists $leads [[$load getInst] getName]]} {
                    set keep 1
                }
            }
        }
        if {!$keep} {
            dict incr others $clock
            continue
        }
        set name [$inst getName]
        dict set leads $name 1
        lassign [$inst getLocation] x y
        dict set cells $name [list [[$inst getMaster] getName] $x $y [$inst getOrient] $clock]
    }
}
set dbu [$block getDbUnitsPerMicron]

# Items whose fields from first to last equal values
proc count_of {items first last values} {
    return [llength [lmap item [dict values $items] {expr {[lrange $item $first $last] eq $values ? 1 : [continue]}}]]
}

foreach clock $clock_ports {
    set tree_count [count_of $cells 4 4 $clock]
    set sink_count [count_of $sinks 1 1 $clock]
    if {![dict exists $others $clock]} {
        dict set others $clock 0
    }
    if {$tree_count == 0 || $sink_count == 0} {
        fail "$tree_count tree cells and $sink_count sinks of $clock found in $database"
    }
}

# ----------------------------------------------------------------------------
# Clock-tree stage: write the data
# ----------------------------------------------------------------------------

if {$mode eq "cts"} {
    file mkdir [file dirname $data_file]
    set channel [open $data_file.new w]
    puts $channel [list source {*}$cts_stamp $dbu]
    dict for {name cell} $cells {
        puts $channel [list cell $name {*}$cell]
    }
    dict for {key sink} $sinks {
        puts $channel [list sink $key {*}$sink]
    }
    dict for {clock count} $others {
        puts $channel [list other $clock $count]
    }
    close $channel
    file rename -force $data_file.new $data_file
    puts "Clock trees of $database: [dict size $cells] tree cells and [dict size $sinks] sinks written to $data_file"
    exit 0
}

# ----------------------------------------------------------------------------
# Final stage: compare with the data of the clock-tree stage
# ----------------------------------------------------------------------------

if {![file exists $data_file]} {
    fail "$data_file not found, run the check with MODE=cts first"
}
set cts_cells  [dict create]
set cts_sinks  [dict create]
set cts_others [dict create]
set stamp      ""
set channel [open $data_file]
while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
        source  { set stamp [lrange $line 1 3]; set cts_dbu [lindex $line 4] }
        cell    { dict set cts_cells [lindex $line 1] [lrange $line 2 end] }
        sink    { dict set cts_sinks [lindex $line 1] [lrange $line 2 end] }
        other   { dict set cts_others [lindex $line 1] [lindex $line 2] }
        default { close $channel; fail "line not understood in $data_file: $line" }
    }
}
close $channel

# The data must come from the database that CTS_DB names as it now stands.
if {$stamp ne $cts_stamp} {
    fail "$data_file was written from [expr {$stamp eq "" ? "no known database" : [lindex $stamp 0]}],\
        not from $cts_db as it now stands, run the check with MODE=cts again"
}
if {$cts_dbu != $dbu} {
    fail "$cts_db has $cts_dbu and $database $dbu database units per micron"
}
if {[dict size $cts_cells] == 0 || [dict size $cts_sinks] == 0} {
    fail "[dict size $cts_cells] tree cells and [dict size $cts_sinks] sinks in $data_file"
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

set kinds {added removed resized moved "sink moved" "sink added" "sink removed"}
set differences {}
foreach kind $kinds {
    dict set tally $kind 0
}
proc difference {kind text} {
    dict incr ::tally $kind
    lappend ::differences [format "%-13s %s" $kind $text]
}

# Tree cells
foreach name [lsort [dict keys [dict merge $cts_cells $cells]]] {
    if {![dict exists $cells $name]} {
        lassign [dict get $cts_cells $name] master x y orient clock
        difference removed "$name $master at ([um $x], [um $y]) on $clock, not on a clock tree in $database"
        continue
    }
    if {![dict exists $cts_cells $name]} {
        lassign [dict get $cells $name] master x y orient clock
        difference added "$name $master at ([um $x], [um $y]) on $clock, not on a clock tree in $cts_db"
        continue
    }
    lassign [dict get $cts_cells $name] cts_master cts_x cts_y cts_orient
    lassign [dict get $cells $name] master x y orient
    if {$master ne $cts_master} {
        difference resized "$name $cts_master -> $master"
    }
    if {$x != $cts_x || $y != $cts_y || $orient ne $cts_orient} {
        difference moved [format "%s (%s, %s) %s -> (%s, %s) %s, by %s, %s um" $name \
            [um $cts_x] [um $cts_y] $cts_orient [um $x] [um $y] $orient [um [expr {$x - $cts_x}]] [um [expr {$y - $cts_y}]]]
    }
}

# Sinks
foreach key [lsort [dict keys [dict merge $cts_sinks $sinks]]] {
    if {![dict exists $sinks $key]} {
        lassign [dict get $cts_sinks $key] net clock kind
        difference "sink removed" "$key, $kind pin on $net of $clock, no sink of a clock in $database"
        continue
    }
    if {![dict exists $cts_sinks $key]} {
        lassign [dict get $sinks $key] net clock kind
        difference "sink added" "$key, $kind pin on $net of $clock, no sink of a clock in $cts_db"
        continue
    }
    set cts_net [lindex [dict get $cts_sinks $key] 0]
    lassign [dict get $sinks $key] net clock
    if {$net ne $cts_net} {
        difference "sink moved" "$key net $cts_net -> $net of $clock"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Clock trees of $database against $cts_db"
puts ""
puts [format "%-34s %8s %8s" Compared cts final]
foreach clock $clock_ports {
    puts [format "%-34s %8d %8d" "$clock tree cells" [count_of $cts_cells 4 4 $clock] [count_of $cells 4 4 $clock]]
    foreach kind {flop "clock gate" SRAM} {
        puts [format "%-34s %8d %8d" "$clock $kind pins" \
            [count_of $cts_sinks 1 2 [list $clock $kind]] [count_of $sinks 1 2 [list $clock $kind]]]
    }
    set cts_other [expr {[dict exists $cts_others $clock] ? [dict get $cts_others $clock] : "-"}]
    puts [format "%-34s %8s %8d" "$clock other pins, not compared" $cts_other [dict get $others $clock]]
}
set cell_count [dict size [dict merge $cts_cells $cells]]
set sink_count [dict size [dict merge $cts_sinks $sinks]]
puts [format "%-34s %8d" "tree cells compared" $cell_count]
puts [format "%-34s %8d" "sinks compared" $sink_count]
puts ""
puts [format "%-34s %8s" Difference Count]
foreach kind $kinds {
    puts [format "%-34s %8d" $kind [dict get $tally $kind]]
}
puts ""

if {[llength $differences] > 0} {
    puts "First [expr {min($list_limit, [llength $differences])}] of [llength $differences] differences"
    foreach line [lrange $differences 0 [expr {$list_limit - 1}]] {
        puts $line
    }
    puts ""
    set found [join [lmap kind $kinds {expr {[dict get $tally $kind] ? "[dict get $tally $kind] $kind" : [continue]}}] ", "]
    fail "$found, of $cell_count tree cells and $sink_count sinks"
}
puts "clock tree held: PASS, $cell_count tree cells and $sink_count sinks as in $cts_db"
