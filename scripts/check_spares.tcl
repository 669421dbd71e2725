# ============================================================================
# check_spares.tcl    Spare cells against the plan, and their reach
# ============================================================================

set logic_goal  25.0    ;# um from every logic cell to a spare of each kind
set flop_goal   50.0    ;# um from every logic cell to a spare flop
set bucket_size 10.0    ;# um, squares of the coverage index
set shown       5       ;# faults listed for each item

proc env_value {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set report_file [env_value SPARE_REPORT ""]
set list_file   [env_value SPARE_LIST ""]
set report_lines {}

proc emit {{line ""}} {
    puts $line
    lappend ::report_lines $line
}

proc write_report {} {
    if {$::report_file eq ""} {
        return
    }
    file mkdir [file dirname $::report_file]
    set channel [open $::report_file w]
    foreach line $::report_lines {
        puts $channel $line
    }
    close $channel
}

# A stale list must not reach the hand-off, so it goes on any failure.
proc fail_run {message} {
    emit "spare cells: FAIL, $message"
    write_report
    if {$::list_file ne ""} {
        file delete $::list_file
    }
    exit 1
}

# ----------------------------------------------------------------------------
# Plan and database
# ----------------------------------------------------------------------------

if {[catch {source flow/settings.tcl} message]} {
    fail_run "flow/settings.tcl not read: $message"
}
set_thread_count 4

foreach name {spare_kinds spare_flop_master spare_tie_low spare_tie_high spare_groups spare_flops} {
    if {![info exists $name]} {
        fail_run "flow/settings.tcl sets no $name"
    }
}
if {[dict size $spare_kinds] == 0 || $spare_groups < 1} {
    fail_run "flow/settings.tcl plans no spare cells"
}

set database [env_value SPARE_DB $build_dir/6_final.odb]
set stage    [env_value STAGE final]
if {$stage ni {place final}} {
    fail_run "STAGE is $stage, neither place nor final"
}
if {![file isfile $database]} {
    fail_run "$database not found"
}
switch -- [file extension $database] {
    .odb    { set status [catch {read_db $database} message] }
    .def    { set status [catch {load_lefs; read_def $database} message] }
    default { fail_run "$database is neither .odb nor .def" }
}
if {$status} {
    fail_run "$database not read: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Spares by name
# ----------------------------------------------------------------------------

# Name suffix of each planned cell: {kind master}
set planned [dict create]
dict for {kind spec} $spare_kinds {
    lassign $spec master_name count
    for {set k 0} {$k < $count} {incr k} {
        dict set planned [expr {$count > 1 ? "${kind}_$k" : $kind}] [list $kind $master_name]
    }
}
dict set planned flop  [list flop $spare_flop_master]
dict set planned tielo [list tielo $spare_tie_low]
dict set planned tiehi [list tiehi $spare_tie_high]

set spares  [dict create]   ;# name -> {inst group kind}
set strays  {}
foreach inst [$block getInsts] {
    if {![string match {spare_[0-9]*} [$inst getName]]} {
        continue
    }
    if {![regexp {^spare_(0|[1-9][0-9]*)_(\w+)$} [$inst getName] -> group suffix]
            || ![dict exists $planned $suffix] || $group >= $spare_groups} {
        lappend strays [$inst getName]
        continue
    }
    dict set spares [$inst getName] [list $inst $group [lindex [dict get $planned $suffix] 0]]
}
if {[dict size $spares] == 0} {
    fail_run "no spare cell found in $database"
}

set faults [dict create]
proc fault {item text} {
    dict lappend ::faults $item $text
}

# ----------------------------------------------------------------------------
# Counts and masters
# ----------------------------------------------------------------------------

set found [dict create]
dict for {suffix spec} $planned {
    dict set found [lindex $spec 0] 0
}
for {set group 0} {$group < $spare_groups} {incr group} {
    dict for {suffix spec} $planned {
        if {$suffix ne "flop" && ![dict exists $spares spare_${group}_$suffix]} {
            fault count "spare_${group}_$suffix missing"
        }
    }
}
dict for {name entry} $spares {
    lassign $entry inst group kind
    dict incr found $kind
    set suffix [string range $name [string length "spare_${group}_"] end]
    set master_name [[$inst getMaster] getName]
    if {$master_name ne [lindex [dict get $planned $suffix] 1]} {
        fault count "$name is $master_name, not [lindex [dict get $planned $suffix] 1]"
    }
}
if {[dict get $found flop] != $spare_flops} {
    fault count "[dict get $found flop] spare flops, the plan $spare_flops"
}
foreach name $strays {
    fault count "$name is no cell of the plan"
}

proc planned_count {kind} {
    if {$kind eq "flop"} {
        return $::spare_flops
    }
    if {$kind in {tielo tiehi}} {
        return $::spare_groups
    }
    return [expr {$::spare_groups * [lindex [dict get $::spare_kinds $kind] 1]}]
}

# ----------------------------------------------------------------------------
# Placement and dont_touch
# ----------------------------------------------------------------------------

# Flops get dont_touch with the clock tree, so a placed layout has none.
set flops_unchecked 0
set touch_checked 0
dict for {name entry} $spares {
    lassign $entry inst group kind
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fault placed "$name is [$inst getPlacementStatus]"
    }
    if {$kind eq "flop" && $stage eq "place"} {
        incr flops_unchecked
        continue
    }
    incr touch_checked
    if {![$inst isDoNotTouch]} {
        fault dont_touch "$name lacks dont_touch"
    }
}

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# A tie net may hold only its tie cell and inputs of spares of the same group.
set tie_nets [dict create]   ;# group -> net names
set tie_net_count 0
dict for {name entry} $spares {
    lassign $entry inst group kind
    if {$kind ni {tielo tiehi}} {
        continue
    }
    foreach net [output_nets $inst] {
        dict lappend tie_nets $group [$net getName]
        incr tie_net_count
        if {![$net isDoNotTouch]} {
            fault dont_touch "tie net [$net getName] lacks dont_touch"
        }
        foreach bterm [$net getBTerms] {
            fault ties "$name drives port [$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} {
                continue
            }
            set pin "[$load getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal]} {
                fault ties "$name drives [$net getName], which $pin drives too"
            } elseif {![dict exists $spares [$load getName]]
                      || [lindex [dict get $spares [$load getName]] 1] != $group
                      || [lindex [dict get $spares [$load getName]] 2] in {tielo tiehi}} {
                fault ties "$name drives $pin"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

# The ungated clk tree: the clk port net and every net reached from it
# through buffers (BUF*) alone. A spare flop clock pin must be on it.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail_run "no clk port net in $database"
}
set clock_tree [dict create]
set queue [list [$clock_port getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $clock_tree [$net getName]]} {
        continue
    }
    dict set clock_tree [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend queue {*}[output_nets [$iterm getInst]]
        }
    }
}

set input_count 0
set output_count 0
set output_nets 0
dict for {name entry} $spares {
    lassign $entry inst group kind
    if {$kind in {tielo tiehi}} {
        continue
    }
    set own_ties [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : {}}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
            incr input_count
            if {$net eq "NULL"} {
                fault inputs "$pin is open"
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && $stage eq "place"} {
                if {[$net getName] ni $own_ties} {
                    fault inputs "$pin on [$net getName], not a tie net of group $group before the tree"
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                if {![dict exists $clock_tree [$net getName]]} {
                    fault inputs "$pin on [$net getName], off the clk tree"
                }
            } elseif {[$net getName] ni $own_ties} {
                fault inputs "$pin on [$net getName], not a tie net of group $group"
            }
        } elseif {[$iterm isOutputSignal]} {
            incr output_count
            if {$net eq "NULL"} {
                continue
            }
            incr output_nets
            set loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0} {
                fault outputs "$pin drives [expr {$loads == 1 ? "a load" : "$loads loads"}] on [$net getName]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Areas and coverage
# ----------------------------------------------------------------------------

set cell_area  0.0
set spare_area 0.0
set cells {}          ;# name x y of each logic cell, centres in dbu
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $spares [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    # Tie cells and antenna cells have types of their own.
    if {[$master getType] ne "CORE" || [regexp {^TIE} [$master getName]]} {
        continue
    }

    # Clock tree cells, kept from the tree stage on, and hold cells carry no
    # function that a fix changes.
    if {[$inst isDoNotTouch] || [is_hold_cell $inst]} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $cells] == 0} {
    fail_run "no logic cell found in $database"
}

# Placed spares only, as centres in dbu
set targets [dict create]
foreach kind [concat [dict keys $spare_kinds] flop] {
    dict set targets $kind {}
}
dict for {name entry} $spares {
    lassign $entry inst group kind
    if {$kind in {tielo tiehi} || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend targets $kind [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells by square of the index
proc cell_squares {cells size} {
    set squares [dict create]
    set index 0
    foreach {name x y} $cells {
        dict lappend squares [list [expr {$x / $size}] [expr {$y / $size}]] $index $x $y
        incr index
    }
    return $squares
}

# Distance from each cell to the nearest target. In each square only the
# targets no farther from the square than the nearest target's far corner
# can be nearest to a cell inside it.
proc nearest {squares size targets cell_count} {
    set distances [lrepeat $cell_count -1]
    if {[llength $targets] == 0} {
        return $distances
    }
    dict for {key members} $squares {
        lassign $key i j
        set x0 [expr {$i * $size}]
        set y0 [expr {$j * $size}]
        set x1 [expr {$x0 + $size}]
        set y1 [expr {$y0 + $size}]
        set reach Inf
        foreach {tx ty} $targets {
            set far [expr {max(abs($tx - $x0), abs($tx - $x1)) + max(abs($ty - $y0), abs($ty - $y1))}]
            if {$far < $reach} {
                set reach $far
            }
        }
        set near {}
        foreach {tx ty} $targets {
            if {max(0, $x0 - $tx, $tx - $x1) + max(0, $y0 - $ty, $ty - $y1) <= $reach} {
                lappend near $tx $ty
            }
        }
        foreach {index x y} $members {
            set best Inf
            foreach {tx ty} $near {
                set distance [expr {abs($x - $tx) + abs($y - $ty)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
            lset distances $index $best
        }
    }
    return $distances
}

set size       [expr {int($bucket_size * $dbu)}]
set squares    [cell_squares $cells $size]
set cell_count [expr {[llength $cells] / 3}]
set coverage   {}
dict for {kind centres} $targets {
    set goal [expr {$kind eq "flop" ? $flop_goal : $logic_goal}]
    set distances [nearest $squares $size $centres $cell_count]
    if {[llength $centres] == 0} {
        fault coverage "no placed $kind spare"
        lappend coverage [list $kind 0 - - $cell_count $goal]
        continue
    }
    set index -1
    set ranked [lsort -real -decreasing -index 0 [lmap distance $distances {
        list [expr {$distance / double($dbu)}] [incr index]
    }]]
    set worst [lindex $ranked 0 0]
    set p99   [lindex $ranked [expr {$cell_count - int(ceil(0.99 * $cell_count))}] 0]
    set over  0
    foreach entry $ranked {
        if {[lindex $entry 0] <= $goal} {
            break
        }
        incr over
        if {$over <= $shown} {
            fault coverage [format "%s %.1f um from a %s spare" \
                [lindex $cells [expr {3 * [lindex $entry 1]}]] [lindex $entry 0] $kind]
        }
    }
    if {$over > $shown} {
        fault coverage "and [expr {$over - $shown}] more cells beyond $goal um of a $kind spare"
    }
    lappend coverage [list $kind [expr {[llength $centres] / 2}] $worst $p99 $over $goal]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set spare_count [dict size $spares]
emit "Spare cells of $database, stage $stage"
emit "Plan of flow/settings.tcl: $spare_groups groups, $spare_flops flops"
emit
emit [format "%-7s %-22s %6s %6s" kind master found plan]
foreach kind [concat [dict keys $spare_kinds] flop tielo tiehi] {
    set master_name [switch -- $kind {
        flop    { set spare_flop_master }
        tielo   { set spare_tie_low }
        tiehi   { set spare_tie_high }
        default { lindex [dict get $spare_kinds $kind] 0 }
    }]
    emit [format "%-7s %-22s %6d %6d" $kind $master_name [dict get $found $kind] [planned_count $kind]]
}
emit
emit [format "Spare area %.1f um2, %.2f%% of %.1f um2 of standard cells (logic, tie and spare cells;\
    no fill, decap, tap cells or macros)" $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
emit
emit "Clock tree: [dict size $clock_tree] nets reached from the clk port through buffers"
emit
emit "Coverage of $cell_count logic cells: Manhattan distance between centres to the nearest placed spare"
emit [format "%-7s %6s %9s %9s %6s %8s" kind spares worst_um p99_um over goal_um]
foreach row $coverage {
    lassign $row kind count worst p99 over goal
    if {$worst eq "-"} {
        emit [format "%-7s %6d %9s %9s %6d %8.1f" $kind $count - - $over $goal]
    } else {
        emit [format "%-7s %6d %9.1f %9.1f %6d %8.1f" $kind $count $worst $p99 $over $goal]
    }
}
emit

set touch_text "$touch_checked spares, $tie_net_count tie nets"
if {$flops_unchecked > 0} {
    append touch_text ", $flops_unchecked flops not checked at placement"
}
set figures [dict create \
    count      "$spare_count spares in $spare_groups groups" \
    placed     "$spare_count spares" \
    dont_touch $touch_text \
    inputs     "$input_count spare inputs, CLK on the ungated clk tree, the others on their tie nets" \
    outputs    "$output_count spare outputs, $output_nets on nets" \
    ties       "$tie_net_count tie nets" \
    coverage   [format "%d logic cells; %.0f um to every gate kind, %.0f um to a flop" $cell_count $logic_goal $flop_goal]]
set failed {}
dict for {item figure} $figures {
    set count [expr {[dict exists $faults $item] ? [llength [dict get $faults $item]] : 0}]
    if {$count > 0} {
        lappend failed $item
        if {$item eq "coverage"} {
            set beyond [tcl::mathop::+ {*}[lmap row $coverage {lindex $row 4}]]
            emit [format "FAIL  %-11s %s; %d beyond a goal" $item $figure $beyond]
        } else {
            emit [format "FAIL  %-11s %s; %d at fault" $item $figure $count]
        }
    } else {
        emit [format "PASS  %-11s %s" $item $figure]
    }
}
dict for {item texts} $faults {
    set listed [expr {$item eq "coverage" ? [llength $texts] : $shown}]
    foreach text [lrange $texts 0 [expr {$listed - 1}]] {
        emit "  $item: $text"
    }
    if {[llength $texts] > $listed} {
        emit "  $item: and [expr {[llength $texts] - $shown}] more"
    }
}

if {[llength $failed] > 0} {
    fail_run "[join $failed {, }] on $database"
}

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------

set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
if {$list_file ne ""} {
    file mkdir [file dirname $list_file]
    set channel [open $list_file w]
    puts $channel [format "%-22s %-22s %10s %10s %s" name master x_um y_um orient]
    foreach name [lsort -dictionary [dict keys $spares]] {
        set inst [lindex [dict get $spares $name] 0]
        set box [$inst getBBox]
        puts $channel [format "%-22s %-22s %10.3f %10.3f %s" $name [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [dict get $def_orient [$inst getOrient]]]
    }
    close $channel
    emit "Spare list: $list_file, $spare_count cells"
}

emit "spare cells: PASS, [dict size $figures] items on $database"
write_report
