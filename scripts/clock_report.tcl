# ============================================================================
# clock_report.tcl    Clock insertion delay, skew and datasheet
# ============================================================================

# The layout tool runs this once for each corner and mode. With CLOCK_SHEET
# set, tclsh runs it once more to write the datasheet from the figures that
# those runs left in CLOCK_DATA.

# ----------------------------------------------------------------------------
# Datasheet
# ----------------------------------------------------------------------------

# Each line of a figure file is a Tcl list led by the kind of figure.
proc read_figures {file} {
    set channel [open $file]
    set figures [dict create]
    while {[gets $channel line] >= 0} {
        dict lappend figures [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $figures
}

proc figures_of {runs corner mode kind} {
    set figures [dict get $runs "$corner $mode"]
    if {![dict exists $figures $kind]} {
        return {}
    }
    return [dict get $figures $kind]
}

proc heading {title underline} {
    return [list $title [string repeat $underline [string length $title]] ""]
}

proc rst_row {widths cells} {
    return [string trimright [join [lmap width $widths cell $cells {format "%-*s" $width $cell}] "  "]]
}

proc rst_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule [rst_row $widths $header] $rule]
    foreach row $rows {
        lappend lines [rst_row $widths $row]
    }
    lappend lines $rule ""
    return $lines
}

# Breaks a paragraph into lines of at most 78 characters.
proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line ""
    return $lines
}

proc frequency {period} {
    if {$period <= 1000.0} {
        return [format "%.1f GHz" [expr {1000.0 / $period}]]
    }
    return [format "%.0f MHz" [expr {1.0e6 / $period}]]
}

proc grouped {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

proc in_words {number} {
    set words {0 none 1 one 2 two 3 three 4 four 5 five 6 six 7 seven 8 eight 9 nine}
    return [expr {[dict exists $words $number] ? [dict get $words $number] : $number}]
}

proc sinks_label {clock group} {
    set label [dict get {flops flops srams "SRAM pins" all all} $group]
    if {$clock eq "clk" && $group ne "flops"} {
        append label " (est.)"
    }
    return $label
}

# Sign-off's clock check holds the clock pins of every register to a slew
# limit of its own at TT, in the items slew/MODE/TT of its report, and
# counts the clock pins of the flops and SRAMs in the items tree/MODE.
proc signoff_slews {run} {
    package require json
    set file [file join $run report.json]
    if {![file exists $file]} {
        error "clock report: sign-off report $file not found"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} {
        error "clock report: $file is not readable JSON: $report"
    }
    if {![dict exists $report checks clocks items]} {
        error "clock report: $file has no items of the clock check"
    }
    set items [dict create]
    foreach item [dict get $report checks clocks items] {
        if {[dict exists $item name] && [dict exists $item status] && [dict exists $item text]} {
            dict set items [dict get $item name] [list [dict get $item status] [dict get $item text]]
        }
    }
    set slews [dict create]
    foreach mode {func shift} {
        set name slew/$mode/TT
        if {![dict exists $items $name]} {
            error "clock report: no item $name in $file"
        }
        lassign [dict get $items $name] status text
        if {![regexp {^([0-9.eE+-]+) ps \(at most ([0-9.eE+-]+)\), (.+); ([0-9]+) of ([0-9]+) pins over$} \
                $text -> worst limit pin - count]
            || ![string is double -strict $worst] || ![string is double -strict $limit]} {
            error "clock report: item $name of $file not understood: $text"
        }
        set name tree/$mode
        if {![dict exists $items $name]} {
            error "clock report: no item $name in $file"
        }
        set text [lindex [dict get $items $name] 1]
        if {![regexp {^([0-9]+) clock pins$} $text -> clock_pins]} {
            error "clock report: item $name of $file not understood: $text"
        }
        dict set slews $mode [list $status $worst $limit $pin $count $clock_pins]
    }
    return $slews
}

# Sinks of the layout against those of sign-off's clock check. The slew
# items count the flops of both clocks and the tree items the SRAM clock
# pins as well. A difference means that sign-off read another layout, and
# no count may be zero.
proc count_faults {counts signoff_run signoff_slews} {
    set flops [expr {[dict get $counts clk flops] + [dict get $counts apb_clk flops]}]
    set srams [dict get $counts clk srams]
    set faults {}
    foreach {clock group} {clk flops clk srams apb_clk flops} {
        if {[dict get $counts $clock $group] == 0} {
            lappend faults "counts: $clock has no $group"
        }
    }
    puts "Counts: $flops flops of clk and apb_clk and $srams SRAM clock pins in the layout"
    if {$signoff_run eq ""} {
        return $faults
    }
    foreach mode {func shift} {
        lassign [dict get $signoff_slews $mode] - - - - flop_pins clock_pins
        puts "Counts: $flop_pins flop clock pins and $clock_pins clock pins in all in sign-off's clock check, $mode mode"
        if {$flop_pins != $flops || $clock_pins != $flops + $srams} {
            lappend faults "counts: sign-off's clock check in $mode mode has $flop_pins flop clock pins\
                and $clock_pins clock pins in all, the layout $flops and [expr {$flops + $srams}]"
        }
    }
    return $faults
}

proc write_sheet {sheet files signoff_run signoff_slews} {
    set runs [dict create]
    set databases {}
    foreach file $files {
        if {![file exists $file]} {
            error "clock report: figures $file not found"
        }
        set figures [read_figures $file]
        if {![dict exists $figures run] || ![dict exists $figures database]} {
            if {[dict exists $figures fault]} {
                error "clock report: the run of $file found faults, see its table"
            }
            error "clock report: $file names no corner, mode or database"
        }
        dict set runs [lindex [dict get $figures run] 0 0] $figures
        lappend databases [lindex [dict get $figures database] 0]
    }
    if {[llength [lsort -unique $databases]] != 1} {
        error "clock report: the runs read different databases: [lsort -unique $databases]"
    }
    foreach corner {ss ff} {
        foreach mode {func shift} {
            if {![dict exists $runs "$corner $mode"]} {
                error "clock report: no figures of $corner $mode among $files"
            }
            if {[llength [figures_of $runs $corner $mode fault]] > 0} {
                error "clock report: the run at $corner $mode found faults, see its table"
            }
        }
    }

    lassign [lindex [figures_of $runs ss func database] 0] database digest
    lassign [lindex [figures_of $runs ss func limits] 0] max_insertion max_skew block_skew
    set parasitics [lindex [figures_of $runs ss func parasitics] 0 0]
    set periods [dict create]
    foreach mode {func shift} {
        foreach entry [figures_of $runs ss $mode clock] {
            lassign $entry clock period
            dict set periods $mode $clock $period
        }
    }
    set counts [dict create]
    foreach entry [figures_of $runs ss func group] {
        lassign $entry clock group count
        dict set counts $clock $group $count
    }
    foreach {clock group} {clk flops clk srams apb_clk flops} {
        if {![dict exists $counts $clock $group]} {
            error "clock report: no count of the $group of $clock among $files"
        }
    }
    set faults [count_faults $counts $signoff_run $signoff_slews]
    if {[llength $faults] > 0} {
        return $faults
    }
    set stage_names {
        6_final "the final layout"
        5_eco   "the routed layout"
        5_route "the routed layout"
        4_cts   "the layout after clock tree synthesis"
    }
    set stage_key [file rootname [file tail $database]]
    set stage "the layout"
    if {[dict exists $stage_names $stage_key]} {
        set stage [dict get $stage_names $stage_key]
    }

    # Title and design
    set name  [file tail $sheet]
    set title "rdo_top clock tree datasheet"
    set banner [string repeat = 75]
    set lines [list ".. $banner" ".. $name    Clock tree figures of rdo_top" ".. $banner" ""]
    lappend lines [string repeat = [string length $title]] $title [string repeat = [string length $title]] ""

    set shift_periods [lsort -unique [dict values [dict get $periods shift]]]
    if {[llength $shift_periods] == 1} {
        set shift_text "Both run at [frequency [lindex $shift_periods 0]] in shift mode."
    } else {
        set shift_text "In shift mode ``clk`` runs at [frequency [dict get $periods shift clk]]\
            and ``apb_clk`` at [frequency [dict get $periods shift apb_clk]]."
    }
    lappend lines {*}[paragraph "``rdo_top`` has two clocks. ``clk`` runs at\
        [frequency [dict get $periods func clk]] in functional mode and clocks\
        [grouped [dict get $counts clk flops]] flops and the clock pins of [dict get $counts clk srams] SRAM\
        macros. ``apb_clk`` runs at [frequency [dict get $periods func apb_clk]] and clocks\
        [grouped [dict get $counts apb_clk flops]] flops. $shift_text Each SRAM clock pin has its own driver,\
        tapped from the ``clk`` tree so that the pin is clocked ahead of the registers\
        that launch into the SRAM."]
    lappend lines {*}[paragraph "This datasheet is generated by scripts/clock_report.tcl from\
        $stage, read from ``$database`` (SHA-256 ``[string range $digest 0 15]``), with\
        parasitics $parasitics. Each corner reads its own Liberty views of the standard\
        cells. The SRAM views are typical only and serve both corners, so every figure\
        at an SRAM clock pin is an estimate and is marked (est.)."]

    # Insertion delay and skew
    lappend lines {*}[heading "1. Insertion delay and skew" =]
    set failing 0
    set total 0
    foreach corner {ss ff} {
        foreach mode {func shift} {
            foreach entry [figures_of $runs $corner $mode group] {
                if {[lindex $entry 2] > 0} {
                    incr total
                    if {[lindex $entry 6] ne "PASS"} {
                        incr failing
                    }
                }
            }
        }
    }
    if {$failing == 0} {
        set verdict "All $total groups with sinks are within both limits at both corners in both modes."
    } else {
        set verdict "Of $total groups with sinks, $failing exceed a limit and are marked FAIL below."
    }
    lappend lines {*}[paragraph "Insertion delay is the late rising clock arrival at a sink,\
        with the derates of the mode's constraints, and skew is the spread of insertion\
        delay within a group of sinks. Every group is held to [format %.0f $max_insertion] ps\
        of insertion delay and [format %.0f $max_skew] ps of skew. The block's limit on skew\
        across flops and SRAM clock pins is [format %.0f $block_skew] ps, of which\
        [format %.0f [expr {$block_skew - $max_skew}]] ps are kept for margin. $verdict"]
    foreach corner {ss ff} number {1.1 1.2} {
        set label [string toupper $corner]
        lappend lines {*}[heading "$number At $label" -]
        lappend lines {*}[paragraph "The figures at $label are listed in the following table."]
        set rows {}
        foreach mode {func shift} {
            foreach entry [figures_of $runs $corner $mode group] {
                lassign $entry clock group count low high skew result
                if {[string match FAIL* $result]} {
                    set result "FAIL ([string trim [string range $result 4 end]])"
                }
                lappend rows [list $mode $clock [sinks_label $clock $group] $count $low $high $skew $result]
            }
        }
        lappend lines {*}[rst_table {Mode Clock Sinks Count "Min (ps)" "Max (ps)" "Skew (ps)" Result} $rows]
    }

    # SRAM clock lead
    lappend lines {*}[heading "2. SRAM clock lead" =]
    lassign [lindex [figures_of $runs ss func schedule] 0] lead_low ahead_max
    lappend lines {*}[paragraph "The port registers of an SRAM are the registers that launch\
        into its inputs. The lead of its clock pin is the insertion delay of a port register\
        less that of the pin, given below over the earliest and over the latest port register.\
        The window of the schedule asks a lead of at least [format %.0f $lead_low] ps at FF\
        over the earliest port register, and at SS no pin more than [format %.0f $ahead_max] ps\
        ahead of the latest flop, which the skew across flops and SRAM pins of section 1\
        bounds. The leads in functional mode are listed in the following table. All are\
        estimates."]
    set leads [dict create]
    foreach corner {ss ff} {
        foreach mode {func shift} {
            foreach entry [figures_of $runs $corner $mode lead] {
                lassign $entry sram registers earliest latest
                dict set leads $sram registers $registers
                dict set leads $sram $corner $mode [list $earliest $latest]
            }
        }
    }
    set rows {}
    set spread 0.0
    set least_ff {}
    set most_ss {}
    foreach sram [lsort -dictionary [dict keys $leads]] {
        set row [list ``$sram`` [dict get $leads $sram registers]]
        foreach corner {ss ff} {
            set func [dict get $leads $sram $corner func]
            set shift [dict get $leads $sram $corner shift]
            lappend row {*}$func
            foreach a $func b $shift {
                set spread [expr {max($spread, abs($a - $b))}]
            }
        }
        lappend rows $row
        if {$least_ff eq "" || [lindex $row 4] < [lindex $least_ff 0]} {
            set least_ff [list [lindex $row 4] $sram]
        }
        if {$most_ss eq "" || [lindex $row 2] > [lindex $most_ss 0]} {
            set most_ss [list [lindex $row 2] $sram]
        }
    }
    lappend lines {*}[rst_table {SRAM "Port registers" "SS earliest (ps)" "SS latest (ps)" \
        "FF earliest (ps)" "FF latest (ps)"} $rows]
    if {$spread < 0.05} {
        set shift_text "The leads in shift mode are the same."
    } else {
        set shift_text "The leads in shift mode differ from these by at most [format %.1f $spread] ps."
    }
    set short 0
    foreach row $rows {
        if {[lindex $row 4] < $lead_low} {
            incr short
        }
    }
    lappend lines {*}[paragraph "The least lead at FF is [lindex $least_ff 0] ps\
        (``[lindex $least_ff 1]``), and $short of [llength $rows] SRAMs lead by less than\
        [format %.0f $lead_low] ps there. At SS the largest lead over the earliest port\
        register is [lindex $most_ss 0] ps (``[lindex $most_ss 1]``). $shift_text"]

    # Tree structure
    lappend lines {*}[heading "3. Tree structure" =]
    lappend lines {*}[paragraph "The trees are traced from the clock ports through buffers,\
        inverters and the clock inputs of clock gates. The levels of a sink are the cells\
        between the port and the sink. They are listed in the following table with the\
        number of sinks that have a clock gate on the way."]
    set rows {}
    foreach entry [figures_of $runs ss func levels] {
        lassign $entry clock group count low high gated
        lappend rows [list $clock [dict get {flops "flop clock pins" srams "SRAM clock pins" others "other loads"} $group] \
            $count $low $high $gated]
    }
    lappend lines {*}[rst_table {Clock Sinks Count "Fewest levels" "Most levels" "Behind a gate"} $rows]

    lappend lines {*}[heading "3.1 Cells" -]
    lappend lines {*}[paragraph "The cells of the trees are listed in the following table."]
    set cells [dict create]
    foreach entry [figures_of $runs ss func cell] {
        lassign $entry clock kind master count
        dict set cells "$kind $master" $clock $count
    }
    set rows {}
    foreach key [lsort [dict keys $cells]] {
        lassign $key kind master
        set row [list $master $kind]
        foreach clock {clk apb_clk} {
            lappend row [expr {[dict exists $cells $key $clock] ? [dict get $cells $key $clock] : 0}]
        }
        lappend rows $row
    }
    lappend lines {*}[rst_table {Cell Kind clk apb_clk} $rows]
    set own [lindex [figures_of $runs ss func sram_buffers] 0 0]
    set sram_count [dict get $counts clk srams]
    set each ""
    if {$sram_count > 0 && $own % $sram_count == 0} {
        set each ", [in_words [expr {$own / $sram_count}]] for each SRAM"
    }
    lappend lines {*}[paragraph "Of the ``clk`` buffers, $own serve the SRAM clock pins alone$each."]

    lappend lines {*}[heading "3.2 Wire layers" -]
    set layers [figures_of $runs ss func layer]
    if {[llength $layers] == 0} {
        lappend lines {*}[paragraph "The clock nets of this database are not routed."]
    } else {
        set length 0.0
        foreach entry $layers {
            set length [expr {$length + [lindex $entry 2]}]
        }
        lappend lines {*}[paragraph "The clock nets are routed on the layers in the following\
            table, with the wire length on each."]
        set rows {}
        foreach entry $layers {
            lassign $entry layer nets wire
            lappend rows [list $layer $nets [format %.1f $wire] [format %.1f [expr {100.0 * $wire / $length}]]]
        }
        lappend lines {*}[rst_table {Layer Nets "Wire (um)" "Share (%)"} $rows]
    }
    set rules [figures_of $runs ss func rule]
    foreach entry $rules {
        lassign $entry rule nets
        lappend lines {*}[paragraph "$nets clock nets carry the non-default rule ``$rule``."]
    }

    # Clock slew
    lappend lines {*}[heading "4. Clock slew" =]
    if {$signoff_run eq ""} {
        set signoff_text "Sign-off's limit on slew at the registers' clock pins, which it\
            applies at the typical corner, was not read, because no sign-off run was given\
            (SIGNOFF_RUN)."
    } else {
        lassign [dict get $signoff_slews func] func_status
        lassign [dict get $signoff_slews shift] shift_status
        if {$func_status eq $shift_status} {
            set verdict "Sign-off's verdict on both items is $func_status."
        } else {
            set verdict "Sign-off's verdict is $func_status in func mode and $shift_status in shift mode."
        }
        set count_text "The counts are the flops of both clocks, without the SRAM clock pins."
        set signoff_text "Sign-off holds slew at the registers' clock pins to a limit of its\
            own at the typical corner. The rows at TT give that limit and the worst slew and pin\
            of each mode from its clock check, read from ``[file join $signoff_run report.json]`` (items\
            ``slew/func/TT`` and ``slew/shift/TT``). $count_text $verdict"
    }
    lappend lines {*}[paragraph "The worst slew at the clock pins of each tree, the inputs and\
        outputs of its cells and the clock pins of its sinks, is listed in the following table.\
        The limit is the default slew limit of the corner's Liberty views of the standard\
        cells, and at SRAM clock pins that of the SRAM views. $signoff_text"]
    set rows {}
    foreach corner {ss ff} {
        foreach mode {func shift} {
            foreach entry [figures_of $runs $corner $mode slew] {
                lassign $entry clock pins count worst pin limit
                set label [dict get {tree "tree cells" flops "flop clock pins" srams "SRAM clock pins (est.)"} $pins]
                lappend rows [list [string toupper $corner] $mode $clock $label $count $worst $limit \
                    [format %.1f [expr {$limit - $worst}]] ``$pin``]
            }
        }
    }
    dict for {mode slew} $signoff_slews {
        lassign $slew status worst limit pin count
        lappend rows [list TT $mode both "register clock pins" $count [format %.1f $worst] $limit \
            [format %.1f [expr {$limit - $worst}]] ``$pin``]
    }
    lappend lines {*}[rst_table {Corner Mode Clock Pins Count "Worst (ps)" "Limit (ps)" "Margin (ps)" "Worst pin"} $rows]

    set channel [open $sheet w]
    puts -nonewline $channel [join [lrange $lines 0 end-1] \n]
    puts $channel ""
    close $channel
    return {}
}

if {[info exists ::env(CLOCK_SHEET)]} {
    if {![info exists ::env(CLOCK_DATA)] || [llength $::env(CLOCK_DATA)] != 4} {
        error "clock report: CLOCK_DATA must name the figures of four runs"
    }
    set signoff_run ""
    set signoff_slews {}
    if {[info exists ::env(SIGNOFF_RUN)] && $::env(SIGNOFF_RUN) ne ""} {
        set signoff_run $::env(SIGNOFF_RUN)
        set signoff_slews [signoff_slews $signoff_run]
    }
    set faults [write_sheet $::env(CLOCK_SHEET) $::env(CLOCK_DATA) $signoff_run $signoff_slews]
    foreach fault $faults {
        puts "FAIL  $fault"
    }
    if {[llength $faults] > 0} {
        puts "clock report: FAIL, no datasheet written"
        exit 1
    }
    puts "clock report: datasheet $::env(CLOCK_SHEET)"
    exit 0
}

# ----------------------------------------------------------------------------
# Corner and mode
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4

set max_insertion 350.0
set max_skew      $clock_skew_limit
set block_skew    80.0

foreach name {CLOCK_DB CORNER MODE CLOCK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock report: $name is not set"
    }
}
set database $::env(CLOCK_DB)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set table    $::env(CLOCK_TABLE)
if {[info exists ::env(CLOCK_DATA)]} {
    file delete $::env(CLOCK_DATA)
}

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
    tool_extract_for_timing $platform_dir/rcx_patterns.rules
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
set clk_arrival [dict create]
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
        if {$clock eq "clk"} {
            dict set clk_arrival $name $arrival
        }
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

# Every group is judged on its own. A group that must have sinks and has
# none is a fault.
set rows {}
set groups_out {}
set failed 0
proc add_row {clock group arrivals required} {
    if {[llength $arrivals] == 0} {
        if {$required} {
            lappend ::faults "$clock has no $group"
        }
        lappend ::groups_out [list $clock $group 0 - - - -]
        lappend ::rows [format "%-6s %-6s %-8s %-6s %6d %8s %8s %7s  %s" \
            $::corner $::mode $clock $group 0 - - - none]
        return
    }
    set low    [tcl::mathfunc::min {*}$arrivals]
    set high   [tcl::mathfunc::max {*}$arrivals]
    set skew   [expr {$high - $low}]
    set broken {}
    if {$high > $::max_insertion} {
        lappend broken insertion
    }
    if {$skew > $::max_skew} {
        lappend broken skew
    }
    set result [expr {[llength $broken] ? "FAIL  [join $broken {, }]" : "PASS"}]
    if {[llength $broken]} {
        incr ::failed
    }
    lappend ::groups_out [list $clock $group [llength $arrivals] \
        [format %.1f $low] [format %.1f $high] [format %.1f $skew] $result]
    lappend ::rows [format "%-6s %-6s %-8s %-6s %6d %8.1f %8.1f %7.1f  %s" \
        $::corner $::mode $clock $group [llength $arrivals] $low $high $skew $result]
}

foreach clock {clk apb_clk} {
    set flops [dict get $sinks $clock flops]
    set srams [dict get $sinks $clock srams]
    add_row $clock flops $flops 1
    add_row $clock srams $srams [expr {$clock eq "clk"}]
    add_row $clock all [concat $flops $srams] 1
}

set new_table [expr {![file exists $table] || [file size $table] == 0}]
set channel [open $table a]
if {$new_table} {
    puts $channel "Clock report of $database, parasitics $parasitics."
    puts $channel "Insertion is the late rising clock arrival at each sink, with the derates of the"
    puts $channel "mode's constraints. Skew is the spread of insertion within the group. Limits in"
    puts $channel [format "every group: insertion at most %.0f ps, skew at most %.0f ps (%.0f ps less %.0f ps margin)." \
        $max_insertion $max_skew $block_skew [expr {$block_skew - $max_skew}]]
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

# ----------------------------------------------------------------------------
# Figures for the datasheet
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
    return [sta::db_to_sta_pin $iterm]
}

# SRAM leads over their port registers, the registers of clk that launch
# into the SRAM's inputs.
proc sram_leads {sram} {
    global clk_arrival
    set clock_pin [get_full_name [sta_pin [$sram findITerm clk]]]
    set own [get_full_name [get_cells -of_objects [sta_pin [$sram findITerm clk]]]]
    set inputs {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend inputs [sta_pin $iterm]
        }
    }
    set registers [dict create]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            continue
        }
        set register [get_cells -of_objects $start]
        if {[get_full_name $register] eq $own} {
            continue
        }
        foreach pin [get_pins -of_objects $register -filter "is_clock"] {
            set name [get_full_name $pin]
            if {[dict exists $clk_arrival $name]} {
                dict set registers $name [dict get $clk_arrival $name]
            }
        }
    }
    if {[dict size $registers] == 0} {
        lappend ::faults "no port registers on clk found for $own"
        return {}
    }
    set pin_arrival [dict get $clk_arrival $clock_pin]
    set leads [lmap arrival [dict values $registers] {expr {$arrival - $pin_arrival}}]
    return [list $own [dict size $registers] \
        [format %.1f [tcl::mathfunc::min {*}$leads]] [format %.1f [tcl::mathfunc::max {*}$leads]]]
}

# Cells from each clock port through buffers, inverters and the clock
# inputs of clock gates, with the sinks behind them, their levels and
# whether a gate lies on the way.
proc trace_tree {clock} {
    set block [ord::get_db_block]
    set tree [dict create nets {} cells {} pins {} flops {} srams {} others {}]
    set pending [list [list [[$block findBTerm $clock] getNet] 0 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net level gated
        set pending [lrange $pending 1 end]
        dict lappend tree nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set cell   [$master getName]
            set gate [expr {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {[$master isBlock]} {
                dict lappend tree srams [list $iterm $level $gated]
            } elseif {$gate || [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
                dict lappend tree cells $inst
                dict lappend tree pins $iterm
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    dict lappend tree pins $output
                    lappend pending [list [$output getNet] [expr {$level + 1}] [expr {$gated || $gate}]]
                }
            } elseif {[get_property [sta_pin $iterm] is_register_clock]} {
                dict lappend tree flops [list $iterm $level $gated]
            } else {
                dict lappend tree others [list $iterm $level $gated]
            }
        }
    }
    return $tree
}

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Default slew limit of a Liberty file, in ps.
proc liberty_slew_limit {file} {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set unit  ""
    set limit ""
    while {($unit eq "" || $limit eq "") && [gets $channel line] >= 0} {
        regexp {time_unit\s*:\s*"1(ps|ns)"} $line -> unit
        regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> limit
    }
    close $channel
    if {$unit eq "" || $limit eq ""} {
        error "clock report: no time unit or default slew limit in $file"
    }
    return [expr {$unit eq "ns" ? 1000.0 * $limit : double($limit)}]
}

proc worst_slew {iterms} {
    set worst {}
    foreach iterm $iterms {
        set pin  [sta_pin $iterm]
        set slew [get_property $pin slew_max]
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
    return $worst
}

# Figures are taken for the datasheet only. Faults found while taking them
# fail the run as well.
set figures [list [list run "$corner $mode"]]
set reported [llength $faults]
if {[info exists ::env(CLOCK_DATA)] && [llength $faults] == 0} {
    lappend figures [list database $database [lindex [exec sha256sum $database] 0]]
    lappend figures [list parasitics $parasitics]
    lappend figures [list limits $max_insertion $max_skew $block_skew]
    lappend figures [list schedule $sram_lead_ff_min $sram_skew_ss_max]
    foreach clock {clk apb_clk} {
        lappend figures [list clock $clock [get_property [get_clocks $clock] period]]
    }
    foreach entry $groups_out {
        lappend figures [list group {*}$entry]
    }

    # SRAM leads
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            set lead [sram_leads $inst]
            if {[llength $lead]} {
                lappend figures [list lead {*}$lead]
            }
        }
    }

    # Tree structure
    set std_limit  1e9
    set sram_limit 1e9
    foreach lib $libs {
        if {[string match *fakeram* [file tail $lib]]} {
            set sram_limit [expr {min($sram_limit, [liberty_slew_limit $lib])}]
        } else {
            set std_limit [expr {min($std_limit, [liberty_slew_limit $lib])}]
        }
    }
    set layer_length [dict create]
    set layer_nets   [dict create]
    set rule_nets    [dict create]
    set own_buffers  0
    foreach clock {clk apb_clk} {
        set tree [trace_tree $clock]
        foreach group {flops srams others} {
            set levels [lmap sink [dict get $tree $group] {lindex $sink 1}]
            set gated  [tcl::mathop::+ 0 {*}[lmap sink [dict get $tree $group] {lindex $sink 2}]]
            if {[llength $levels] > 0} {
                lappend figures [list levels $clock $group [llength $levels] \
                    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $gated]
            }
        }
        if {[llength [dict get $tree others]] > 0} {
            lappend faults "[llength [dict get $tree others]] loads of the $clock tree are neither tree cells nor sinks"
        }

        set masters [dict create]
        foreach inst [dict get $tree cells] {
            set cell [[$inst getMaster] getName]
            dict incr masters "[expr {[string match ICG* $cell] ? "gate" : "buffer"}] $cell"
        }
        dict for {key count} $masters {
            lappend figures [list cell $clock {*}$key $count]
        }

        # Buffers whose output drives one SRAM clock pin, or one such buffer
        foreach sink [dict get $tree srams] {
            set net [[lindex $sink 0] getNet]
            while {[input_loads $net] == 1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                incr own_buffers
                set net {}
                foreach iterm [[$driver getInst] getITerms] {
                    if {[$iterm isInputSignal]} {
                        set net [$iterm getNet]
                    }
                }
                if {$net eq "" || $net eq "NULL"} {
                    break
                }
            }
        }

        # Wire of the clock nets by layer, centre lines without vias
        set shape [odb::dbShape]
        foreach net [dict get $tree nets] {
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL"} {
                dict incr rule_nets [$rule getName]
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                continue
            }
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            set used {}
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                set dx [$shape getDX]
                set dy [$shape getDY]
                dict incr layer_length $layer [expr {max($dx, $dy) - min($dx, $dy)}]
                dict set used $layer 1
            }
            foreach layer [dict keys $used] {
                dict incr layer_nets $layer
            }
        }

        # Slew at the tree's pins
        set sram_pins [lmap sink [dict get $tree srams] {lindex $sink 0}]
        set flop_pins [lmap sink [dict get $tree flops] {lindex $sink 0}]
        foreach {pins iterms limit} [list tree [dict get $tree pins] $std_limit flops $flop_pins $std_limit \
                                          srams $sram_pins $sram_limit] {
            if {[llength $iterms] > 0} {
                lassign [worst_slew $iterms] worst pin
                lappend figures [list slew $clock $pins [llength $iterms] [format %.1f $worst] $pin \
                    [format %.0f $limit]]
            }
        }
    }
    lappend figures [list sram_buffers $own_buffers]
    foreach layer [lsort -dictionary [dict keys $layer_length]] {
        lappend figures [list layer $layer [dict get $layer_nets $layer] \
            [format %.1f [expr {[dict get $layer_length $layer] / double([$block getDbUnitsPerMicron])}]]]
    }
    dict for {rule nets} $rule_nets {
        lappend figures [list rule $rule $nets]
    }
}
if {[info exists ::env(CLOCK_DATA)]} {
    foreach fault $faults {
        lappend figures [list fault $fault]
    }
    set channel [open $::env(CLOCK_DATA) w]
    foreach line $figures {
        puts $channel $line
    }
    close $channel
}
if {[llength $faults] > $reported} {
    set channel [open $table a]
    foreach fault [lrange $faults $reported end] {
        puts $channel [format "%-6s %-6s FAIL  %s" $corner $mode $fault]
        puts "FAIL  $fault"
    }
    close $channel
}

if {$failed || [llength $faults]} {
    puts "clock report: FAIL at $corner $mode"
    exit 1
}
puts "clock report: PASS at $corner $mode"
