# ============================================================================
# measure_release.tcl    Hold cells and SRAM timing of a final layout
# ============================================================================

source flow/settings.tcl
set_thread_count 4

set sram_count   20
set hold_aim     10.0    ;# ps at FF, the limit of the SRAM hold check

# Goals of the release for the hold cells
set scan_hold_cells_max  1500
set sram_hold_cells_max  1033
set hold_area_max        150.0   ;# um2

# Hold cells of release 1.4 (run r14), as cells and um2
set release_hold {
    "SRAM input"   {479  35.1}
    "scan input"   {11   0.7}
    "functional D" {1080 91.9}
    total          {1570 127.8}
}

proc fail {message} {
    puts "measure: FAIL, $message"
    if {[info exists ::report] && $::report ne "" && $::report in [chan names]} {
        puts $::report "measure: FAIL, $message"
        close $::report
    }
    exit 1
}

proc input_file {name} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
    if {$::env($name) eq ""} {
        fail "$name is set but empty"
    }
    if {![file isfile $::env($name)]} {
        fail "$name: $::env($name) not found"
    }
    return $::env($name)
}

proc digest {file} {
    return [string range [lindex [exec sha256sum $file] 0] 0 11]
}

proc short_name {name} {
    return [string map {u_plane_write.g_bank bank .u_bank.u_ram {} u_org_path.u_ram.u_ram {original RAM}} $name]
}

proc emit {{line ""}} {
    set line [string trimright $line]
    puts $line
    if {$::report ne ""} {
        puts $::report $line
        flush $::report
    }
}

proc section {title} {
    emit
    emit $title
    emit [string repeat - [string length $title]]
}

# Early rising arrival of a clock, as a hold path launches
proc early_arrival_of {pin corner {clock clk}} {
    with_output_to_variable text {
        report_arrival -scene func_$corner -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):\[-0-9.\]+" $text -> early]} {
        fail "no rising $clock arrival at [get_full_name $pin] in $corner"
    }
    return $early
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count == 0} {
        return 0.0
    }
    return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]]
                  : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Drivers without parasitics, as {all partial}. A driver whose net has no
# load (an unused SRAM output, a spare port) has none in the SPEF and is
# let pass; any other fails the run.
proc annotation_of {spef} {
    with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "report_parasitic_annotation not understood"
    }
    set block [ord::get_db_block]
    set loaded {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [string map {\\ {}} [string trim $line]]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
            set inst [$block findInst $inst_name]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
        } else {
            set term [$block findBTerm $name]
        }
        if {$term eq "NULL"} {
            fail "unannotated driver $name not found in the netlist"
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads > 0} {
            lappend loaded $name
        }
    }
    if {$partial > 0 || [llength $loaded] > 0} {
        fail "$spef leaves [llength $loaded] loaded drivers unannotated and $partial in part\
            ([lrange $loaded 0 2])"
    }
    return [list $count $partial]
}

# Endpoints that a net reaches through combinational cells, as a dict of
# kinds: sram NAME, scan, data, enable, flop, gate, port
proc net_endpoints {net} {
    set key [$net getName]
    if {[info exists ::reach($key)]} {
        return $::reach($key)
    }
    set ::reach($key) {}
    set found [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set found port 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            dict set found "sram [$inst getName]" 1
        } elseif {[string match SDF* [$master getName]]} {
            set kinds {SI scan D data SE enable}
            dict set found [expr {[dict exists $kinds $pin] ? [dict get $kinds $pin] : "flop"}] 1
        } elseif {[string match ICG* [$master getName]]} {
            dict set found gate 1
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [dict merge $found [net_endpoints [$output getNet]]]
                }
            }
        }
    }
    set ::reach($key) $found
    return $found
}

proc endpoint_class {kind} {
    if {[string match "sram *" $kind]} {
        return "SRAM input"
    }
    return [dict get {scan "scan input" data "functional D" port "output port"
                      enable other flop other gate other} $kind]
}

# Class of a cell by the endpoints that its outputs reach, as {class kinds}
proc hold_class {inst} {
    set kinds {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend kinds {*}[dict keys [net_endpoints [$output getNet]]]
        }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 0} {
        return [list other unreached]
    }
    set found [lsort -unique [lmap kind $kinds {endpoint_class $kind}]]
    return [list [expr {[llength $found] == 1 ? [lindex $found 0] : "mixed"}] $kinds]
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set report   ""
set netlist  [input_file MEASURE_NETLIST]
set ss_spef  [input_file MEASURE_SPEF_SS]
set spef     [input_file MEASURE_SPEF_FF]
set database [input_file MEASURE_DB]
set cts_srams [input_file MEASURE_CTS_SRAMS]

# The spare cell check's report is optional, but one that is named must be
# read.
set spare_file ""
if {[info exists ::env(SPARE_REPORT)]} {
    set spare_file [input_file SPARE_REPORT]
}
if {![info exists ::env(MEASURE_REPORT)] || $::env(MEASURE_REPORT) eq ""} {
    fail "MEASURE_REPORT is not set"
}
file mkdir [file dirname $::env(MEASURE_REPORT)]
set report [open $::env(MEASURE_REPORT) w]

# ----------------------------------------------------------------------------
# Hold cells of the database
# ----------------------------------------------------------------------------

# The netlist carries no property, so the hold cells are taken from the
# database by the rule of the cell check and found again by name.
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(FAULTS)]} {
    source $::env(FAULTS)
}
set marked_cells [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[is_hold_cell $inst]} {
        dict set marked_cells [$inst getName] [$master getName]
    }
}
if {[dict size $marked_cells] == 0} {
    fail "$database holds no hold cells"
}

# ----------------------------------------------------------------------------
# Sign-off's netlist and parasitics, both corners
# ----------------------------------------------------------------------------

set libs [concat $slow_libs $fast_libs]
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top

# Scenes are defined before the parasitics are read, because a scene
# defined after read_spef is timed without them.
set scene_files [dict create func_ss [list $sdc_func $ss_spef] func_ff [list $sdc_func $spef] shift_ff [list $sdc_shift $spef]]
dict for {scene files} $scene_files {
    read_sdc -mode $scene [lindex $files 0]
    define_scene $scene -mode $scene -liberty [scene_libs $scene]
}
dict for {scene files} $scene_files {
    read_spef -corner $scene [lindex $files 1]
}

set ::clock_tree_built 1
dict for {scene files} $scene_files {
    read_sdc -mode $scene [lindex $files 0]
}

# The timer's annotation report covers the parasitics read first, those of
# SS, so the FF file must be the same file.
set annotation [annotation_of $ss_spef]
if {[digest $spef] ne [digest $ss_spef]} {
    fail "$spef differs from $ss_spef, and only the first can be checked for annotation"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set srams {}
foreach master $sram_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        lappend srams [list [get_full_name $cell] $cell]
    }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != $sram_count} {
    fail "[llength $srams] instances of $sram_masters in $netlist, expected $sram_count"
}

# ----------------------------------------------------------------------------
# SS: clock pins, setup of the SRAM paths
# ----------------------------------------------------------------------------

# The latest flop comes from the flow's own procedure, which leaves the
# SRAMs out by their masters.
if {[catch {latest_flop_arrival} ss_latest]} {
    fail $ss_latest
}

set ss_srams [dict create]
set ss_paths [dict create]
foreach entry $srams {
    lassign $entry name cell
    set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
    set own [late_arrival_of $clock_pin clk ss]
    set arrivals [lmap pin [sram_port_registers $clock_pin] {late_arrival_of $pin clk ss}]
    dict set ss_srams $name [list $own [expr {[tcl::mathfunc::min {*}$arrivals] - $own}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - $own}] [expr {$ss_latest - $own}] [llength $arrivals]]

    # Write and address paths end at the inputs, read paths pass the outputs.
    set inputs  [get_pins -of_objects $cell -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach {kind side pins} [list write -to $inputs read -through $outputs] {
        set paths [find_timing_paths $side $pins -path_delay max -scenes func_ss -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "no $kind path of $name is timed at SS"
        }
        set path [lindex $paths 0]
        dict set ss_paths $name $kind [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
    }
}

emit "Release measurements of $design_top"
emit
emit "Files read"
emit [format "  %-22s %s (sha256 %s)" "netlist" $netlist [digest $netlist]]
emit [format "  %-22s %s (sha256 %s)" "parasitics, SS" $ss_spef [digest $ss_spef]]
emit [format "  %-22s %s (sha256 %s)" "parasitics, FF" $spef [digest $spef]]
emit [format "  %-22s %s (sha256 %s)" "hold cell marks" $database [digest $database]]
emit [format "  %-22s %s and %s" "constraints" $sdc_func $sdc_shift]
emit [format "  %-22s %s" "cell and macro views" $database]
emit [format "  %-22s %s (sha256 %s)" "SRAMs, clock tree" $cts_srams [digest $cts_srams]]
if {$spare_file ne ""} {
    emit [format "  %-22s %s (sha256 %s)" "spare cell check" $spare_file [digest $spare_file]]
} else {
    emit [format "  %-22s %s" "spare cell check" "none, SPARE_REPORT is not set"]
}
emit [format "  %-22s %s" "Liberty" [file dirname [lindex $libs 0]]]
foreach lib $libs {
    emit [format "  %-22s   %s" "" [file tail $lib]]
}
emit
emit "Both corners were timed in one session, func mode at SS and both modes at"
emit "FF, each scene with its own corner's Liberty files and parasitics. The"
emit "parasitics annotate every driver that has a load."
emit [format "Drivers without a load, and so without parasitics: %d." [lindex $annotation 0]]

# ----------------------------------------------------------------------------
# 1. Hold cells by the endpoints they protect
# ----------------------------------------------------------------------------

section "1. Hold cells by the endpoints they protect"

# The reach of each net is found again on the netlist, since a bad input
# may have classed the database's cells already.
array unset ::reach
set classes {"SRAM input" "scan input" "functional D" "output port" "other" "mixed"}
set class_cells [dict create]
set class_area  [dict create]
foreach class $classes {
    dict set class_cells $class 0
    dict set class_area  $class 0.0
}
set cell_class [dict create]
set mixes     [dict create]
set others    [dict create]
set sram_hold [dict create]
set hold_area 0.0
set hold_count 0
dict for {name master_name} $marked_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "hold cell $name of $database is not in $netlist"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
        fail "hold cell $name is $master_name in $database and [$master getName] in $netlist"
    }
    set area [master_area $master]
    lassign [hold_class $inst] class kinds
    if {$class eq "mixed"} {
        dict incr mixes [join [lsort -unique [lmap kind $kinds {endpoint_class $kind}]] " + "]
    }
    if {$class eq "other"} {
        dict incr others [join $kinds ", "]
    }
    foreach kind $kinds {
        if {[string match "sram *" $kind]} {
            dict lappend sram_hold [lindex $kind 1] $name
        }
    }
    dict set cell_class $name $class
    dict incr class_cells $class
    dict set class_area $class [expr {[dict get $class_area $class] + $area}]
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
}
if {$hold_count != [dict size $marked_cells]} {
    fail "$hold_count hold cells attributed of [dict size $marked_cells]"
}

emit "A hold cell is counted once, by the endpoints that its output reaches through"
emit "combinational cells up to the next flop, SRAM or output port. A cell whose"
emit "endpoints are all of one class goes to that class, a cell that reaches"
emit "several classes to mixed. Hold cells are the HB delay cells and every cell"
emit "that hold repair marked, as the cell check counts them."
emit
emit [format "%-14s %7s %10s %9s" Class Cells "Area um2" "Share"]
foreach class $classes {
    emit [format "%-14s %7d %10.1f %8.1f%%" $class [dict get $class_cells $class] [dict get $class_area $class] \
        [expr {100.0 * [dict get $class_area $class] / $hold_area}]]
}
emit [format "%-14s %7d %10.1f %8.1f%%" total $hold_count $hold_area 100.0]
emit
dict for {mix count} $mixes {
    emit [format "  mixed  %-44s %6d cells" $mix $count]
}
dict for {kinds count} $others {
    set label [string map {gate "clock gate enable" enable "scan enable (SE)" flop "other flop pin" \
        unreached "no endpoint"} $kinds]
    emit [format "  other  %-44s %6d cells" $label $count]
}
emit
emit [format "Hold cells: %d, %.1f of %.1f um2 of cells, %.2f%% (cell rule on %s)" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] [file tail $database]]

# Against release 1.4
emit
emit "Against release 1.4 (run r14), by class:"
emit
emit [format "%-14s %7s %7s %7s  %8s %8s %8s" Class "r14" Cells Change "r14 um2" "Area um2" Change]
dict set class_cells total $hold_count
dict set class_area  total $hold_area
dict for {class figures} $release_hold {
    lassign $figures release_cells release_area
    set cells [dict get $class_cells $class]
    set area  [format %.1f [dict get $class_area $class]]
    emit [format "%-14s %7d %7d %+7d  %8.1f %8.1f %+8.1f" $class $release_cells $cells \
        [expr {$cells - $release_cells}] $release_area $area [expr {$area - $release_area}]]
}

# ----------------------------------------------------------------------------
# 2. SRAM port paths, lead and hold at FF
# ----------------------------------------------------------------------------

# Every path to an SRAM input, rise and fall, with the delay from the launch
# register's clock pin, the arrival, the slack and the delay of the hold
# cells on it. The wires around a hold cell stay in the path without it.
set measures [dict create]
foreach entry $srams {
    lassign $entry name cell
    set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
    set inputs    [get_pins -of_objects $cell -filter "direction == input && name != clk"]
    set own       [late_arrival_of $clock_pin clk ff]
    set arrivals  [lmap pin [sram_port_registers $clock_pin] {late_arrival_of $pin clk ff}]
    set first     [tcl::mathfunc::min {*}$arrivals]

    set paths [find_timing_paths -to $inputs -path_delay min -scenes func_ff -group_path_count 100000 \
        -endpoint_path_count 2]
    if {[llength $paths] == 0} {
        fail "no hold path to the inputs of $name at FF"
    }
    set ends {}
    set rows {}
    foreach path $paths {
        set end   [get_full_name [get_property $path endpoint]]
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        set launch_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
        set launch_key [get_full_name $launch_pin]
        if {![info exists launch($launch_key)]} {
            set launch($launch_key) [early_arrival_of $launch_pin ff]
        }
        set arrival [get_property $path arrival]
        set slack   [get_property $path slack]
        set cells_delay 0.0
        set cells_count 0
        set previous {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && $previous ne ""
                    && [dict exists $marked_cells [get_full_name [get_cells -of_objects $pin]]]} {
                set cells_delay [expr {$cells_delay + [get_property $point arrival] - $previous}]
                incr cells_count
            }
            set previous [get_property $point arrival]
        }
        dict set ends $end 1
        lappend rows [list $end [get_full_name [get_cells -of_objects $start]] \
            [expr {$arrival - $launch($launch_key)}] $arrival $slack $cells_delay $cells_count]
    }

    set shortest  [lindex [lsort -real -index 2 $rows] 0]
    set earliest  [lindex [lsort -real -index 3 $rows] 0]
    set worst     [lindex [lsort -real -index 4 $rows] 0]
    set bare      [lindex [lsort -real -index 0 [lmap row $rows {list [expr {[lindex $row 4] - [lindex $row 5]}] {*}$row}]] 0]
    set bare_path    [tcl::mathfunc::min {*}[lmap row $rows {expr {[lindex $row 2] - [lindex $row 5]}}]]
    set bare_arrival [tcl::mathfunc::min {*}[lmap row $rows {expr {[lindex $row 3] - [lindex $row 5]}}]]
    set shift_paths [find_timing_paths -to $inputs -path_delay min -scenes shift_ff -group_path_count 1]
    if {[llength $shift_paths] == 0} {
        fail "no hold path to the inputs of $name in shift mode at FF"
    }
    dict set measures $name [dict create own $own first $first last [tcl::mathfunc::max {*}$arrivals] \
        registers [llength $arrivals] inputs [llength $inputs] timed [dict size $ends] \
        shortest $shortest earliest $earliest worst $worst bare $bare bare_path $bare_path bare_arrival $bare_arrival \
        shift [get_property [lindex $shift_paths 0] slack]]
}

section "2. SRAM port paths at FF"
emit "Path is the delay from the port register's clock pin to the SRAM input"
emit "(clock to output, cells and wire), least over the inputs. Arrival is the"
emit "least data arrival at the inputs less the late clock arrival at the"
emit "earliest port register, the figure that the 21 ps bound of the window"
emit "takes as 42 ps. Cells counts the hold cells on the shortest path, and the"
emit "figures without hold cells drop the delay of the hold cells on each path."
emit "Hold cells counts the cells whose outputs reach the SRAM's inputs"
emit "(section 1). Times in ps."
emit
emit [format "%-13s %4s %6s %-11s %5s %8s  %7s %8s  %5s" "" "" "" "" "" "" "Without" "hold cells" ""]
emit [format "%-13s %4s %6s %-11s %5s %8s  %7s %8s  %5s" SRAM Regs Path "at pin" Cells Arrival Path Arrival "Hold cells"]
set path_range {}
set arrival_range {}
foreach entry $srams {
    set name [lindex $entry 0]
    set figures [dict get $measures $name]
    lassign [dict get $figures shortest] end - delay - - - count
    set arrival [expr {[lindex [dict get $figures earliest] 3] - [dict get $figures first]}]
    set bare_arrival [expr {[dict get $figures bare_arrival] - [dict get $figures first]}]
    set covered [expr {[dict exists $sram_hold $name] ? [llength [dict get $sram_hold $name]] : 0}]
    lappend path_range $delay
    lappend arrival_range $arrival
    emit [format "%-13s %4d %6.1f %-11s %5d %8.1f  %7.1f %8.1f  %5d" [short_name $name] [dict get $figures registers] \
        $delay [lindex [split $end /] end] $count $arrival [dict get $figures bare_path] $bare_arrival $covered]
}
emit
emit [format "Path %.1f to %.1f ps, arrival %.1f to %.1f ps over the %d SRAMs" \
    [tcl::mathfunc::min {*}$path_range] [tcl::mathfunc::max {*}$path_range] \
    [tcl::mathfunc::min {*}$arrival_range] [tcl::mathfunc::max {*}$arrival_range] [llength $srams]]

section "3. SRAM clock lead and input hold at FF"
emit "Lead is the late clock arrival at the earliest and the latest port register"
emit "less that at the SRAM clock pin, as the flow's window takes it. Hold is the"
emit "worst input hold slack in each mode. Need is the required time of the worst"
emit "input less the SRAM clock arrival: hold time, uncertainty and pessimism"
emit "credit. Ahead is the SRAM pin ahead of the latest flop at SS (section 4)."
emit "Window is the window of the settings, lead at least $sram_lead_ff_min ps at FF and at"
emit "most $sram_skew_ss_max ps ahead at SS, on these parasitics. Times in ps."
emit
emit [format "%-13s %6s %6s %6s %6s %6s  %-11s %5s %6s  %s" SRAM Clock "Lead e" "Lead l" Func Shift \
    "Worst pin" Need Ahead Window]
set inside 0
foreach entry $srams {
    set name [lindex $entry 0]
    set figures [dict get $measures $name]
    lassign [dict get $figures worst] end - - arrival slack
    set need  [expr {$arrival - $slack - [dict get $figures own]}]
    set lead  [expr {[dict get $figures first] - [dict get $figures own]}]
    set ahead [lindex [dict get $ss_srams $name] 3]
    set verdict [expr {$lead >= $sram_lead_ff_min && $ahead <= $sram_skew_ss_max ? "in" : "OUTSIDE"}]
    if {$verdict eq "in"} {
        incr inside
    }
    emit [format "%-13s %6.1f %6.1f %6.1f %6.1f %6.1f  %-11s %5.1f %6.1f  %s" [short_name $name] [dict get $figures own] \
        $lead [expr {[dict get $figures last] - [dict get $figures own]}] $slack [dict get $figures shift] \
        [lindex [split $end /] end] $need $ahead $verdict]
    if {[dict get $figures timed] != [dict get $figures inputs]} {
        emit [format "  %d of %d inputs of %s have a hold path" [dict get $figures timed] [dict get $figures inputs] $name]
    }
}
emit
emit [format "%d of %d SRAMs in the window, worst input hold %.1f ps at FF" $inside [llength $srams] \
    [tcl::mathfunc::min {*}[lmap entry $srams {lindex [dict get $measures [lindex $entry 0] worst] 4}]]]

# ----------------------------------------------------------------------------
# 4. Window for +10 ps by the clock schedule alone
# ----------------------------------------------------------------------------

# Hold slack at every input moves one for one with the SRAM clock pin,
# since the pessimism credit stays with the shared tree. The lead over the
# earliest port register that gives the aim without hold cells is the lead
# now plus the aim less the least slack without them. A change of the
# SRAM's own clock delay is taken to scale from FF to SS as the pin's
# insertion delay does.
section "4. SRAM clock window for +$hold_aim ps of input hold without hold cells"
emit "Bare is the least input hold slack at FF with the hold cells' delay taken"
emit "out. Lead +10 is the lead at FF that gives +$hold_aim ps with bare paths. Ahead is"
emit "the SRAM pin ahead of the latest flop ([format %.1f $ss_latest] ps) at SS, and Ratio its"
emit "insertion delay at SS over FF. Lead max is the lead at FF at which the pin"
emit "would lie $sram_skew_ss_max ps ahead at SS. The window of the settings takes a lead of at"
emit "least $sram_lead_ff_min ps at FF. Times in ps."
emit
emit [format "%-13s %7s %7s %8s %7s %6s %8s  %-16s %6s" SRAM "Lead e" "Bare" "Lead +10" "Ahead" "Ratio" \
    "Lead max" "Window for +10" "Hold cells"]
set closed {}
foreach entry $srams {
    set name [lindex $entry 0]
    set figures [dict get $measures $name]
    lassign [dict get $ss_srams $name] ss_own - - ahead
    set lead  [expr {[dict get $figures first] - [dict get $figures own]}]
    set bare  [lindex [dict get $figures bare] 0]
    set aimed [expr {$lead + $hold_aim - $bare}]
    set ratio [expr {$ss_own / [dict get $figures own]}]
    set most  [expr {$lead + ($sram_skew_ss_max - $ahead) / $ratio}]
    set least [expr {max($sram_lead_ff_min, $aimed)}]
    set covered [expr {[dict exists $sram_hold $name] ? [dict get $sram_hold $name] : {}}]
    if {$least <= $most} {
        set window [format "%.1f to %.1f" $least $most]
    } else {
        set window empty
        lappend closed $name
    }
    emit [format "%-13s %7.1f %7.1f %8.1f %7.1f %6.2f %8.1f  %-16s %6d" [short_name $name] $lead $bare $aimed \
        $ahead $ratio $most $window [llength $covered]]
}
set closed_cells {}
foreach name $closed {
    if {[dict exists $sram_hold $name]} {
        lappend closed_cells {*}[dict get $sram_hold $name]
    }
}
set closed_cells [lsort -unique $closed_cells]
set closed_area 0.0
foreach name $closed_cells {
    set master [[$block findInst $name] getMaster]
    set closed_area [expr {$closed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
emit
emit [format "%d of %d SRAMs have no lead in the window for +%.0f ps without hold cells; %d hold cells (%.1f um2) reach their inputs" \
    [llength $closed] [llength $srams] $hold_aim [llength $closed_cells] $closed_area]

# ----------------------------------------------------------------------------
# 5. Setup of the SRAM paths at SS
# ----------------------------------------------------------------------------

section "5. SRAM write and read path setup at SS, func mode"
emit "Write is the worst setup slack of the paths that end at the SRAM's inputs"
emit "(data, address, enables), read that of the paths through its outputs."
emit "Slacks in ps."
emit
emit [format "%-13s %7s %-14s %7s  %s" SRAM Write "at pin" Read "read endpoint"]
set write_slacks {}
set read_slacks {}
foreach entry $srams {
    set name [lindex $entry 0]
    lassign [dict get $ss_paths $name write] write_slack write_end
    lassign [dict get $ss_paths $name read] read_slack read_end read_start
    lappend write_slacks $write_slack
    lappend read_slacks $read_slack
    emit [format "%-13s %7.1f %-14s %7.1f  %s" [short_name $name] $write_slack [lindex [split $write_end /] end] \
        $read_slack $read_end]
}
emit
emit [format "Write %.1f to %.1f ps, read %.1f to %.1f ps over the %d SRAMs" \
    [tcl::mathfunc::min {*}$write_slacks] [tcl::mathfunc::max {*}$write_slacks] \
    [tcl::mathfunc::min {*}$read_slacks] [tcl::mathfunc::max {*}$read_slacks] [llength $srams]]


# ----------------------------------------------------------------------------
# 6. Functional D hold cells by unit and cause
# ----------------------------------------------------------------------------

# Flop D pins that a net reaches through combinational cells
proc net_data_pins {net} {
    set key [$net getName]
    if {[info exists ::data_reach($key)]} {
        return $::data_reach($key)
    }
    set ::data_reach($key) {}
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[string match SDF* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found "[string map {\\ {}} [$inst getName]]/D"
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[net_data_pins [$output getNet]]
            }
        }
    }
    set ::data_reach($key) [lsort -unique $found]
    return $::data_reach($key)
}

proc clock_net_of {cell} {
    return [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
}

# A clock net is gated when a clock gate drives it or a net above it,
# through buffers and inverters.
proc gated_net {net} {
    set key [$net getName]
    if {[info exists ::gated_nets($key)]} {
        return $::gated_nets($key)
    }
    set ::gated_nets($key) 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set ::gated_nets($key) 1
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set ::gated_nets($key) [gated_net [$input getNet]]
                }
            }
        }
    }
    return $::gated_nets($key)
}

# The unit is the first module instance on the path of the capture flop.
proc unit_of {inst_name} {
    set parts {}
    foreach part [split $inst_name .] {
        lappend parts $part
        if {[string match u_* $part]} {
            return [join $parts .]
        }
    }
    return top
}

# Hold slack of a path with the delay of every hold cell on it taken out,
# with the path's own figures: {bare_slack bare_path launch capture
# launch_cell port start cell_pins}. A path from an input port launches at
# the port's own arrival.
proc bare_figures {path} {
    set cells_delay 0.0
    set cell_pins {}
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$previous eq ""} {
            set first [get_property $point arrival]
        } elseif {[get_property $pin direction] eq "output"
                && [dict exists $::marked_cells [get_full_name [get_cells -of_objects $pin]]]} {
            set cells_delay [expr {$cells_delay + [get_property $point arrival] - $previous}]
            lappend cell_pins $pin
        }
        set previous [get_property $point arrival]
    }
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        set port        [get_full_name $start]
        set launch_cell {}
        set launch      $first
    } else {
        set port        {}
        set launch_pin  [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
        set launch_cell [get_cells -of_objects $launch_pin]
        set launch      [early_arrival_of $launch_pin ff [get_name [get_property $path startpoint_clock]]]
    }
    set capture [late_arrival_of [get_property $path endpoint_clock_pin] [get_name [get_property $path endpoint_clock]] ff]
    return [list [expr {[get_property $path slack] - $cells_delay}] \
        [expr {[get_property $path arrival] - $launch - $cells_delay}] $launch $capture $launch_cell $port $start $cell_pins]
}

set data_ends [dict create]
dict for {name class} $cell_class {
    if {$class ne "functional D"} {
        continue
    }
    foreach output [[$block findInst $name] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach end [net_data_pins [$output getNet]] {
                dict lappend data_ends $end $name
            }
        }
    }
}
foreach end [dict keys $data_ends] {
    if {[llength [get_pins -quiet $end]] != 1} {
        fail "D input $end of a hold cell's endpoint not found in $netlist"
    }
}

# The shortest path through each hold cell to each endpoint that it
# reaches, in func mode at FF. The least bare slack over the cells is kept.
# A hold cell lengthens its own path, so the shortest paths to the endpoint
# can bypass it and are not timed here.
set derated [dict create]
dict for {end cells} $data_ends {
    foreach name $cells {
        set through [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set path [lindex [find_timing_paths -through $through -to [get_pins $end] -path_delay min -scenes func_ff] 0]
        if {$path eq ""} {
            continue
        }
        if {[catch {bare_figures $path} figures]} {
            fail "hold path to $end through $name not measured: $figures"
        }
        if {![dict exists $derated $end] || [lindex $figures 0] < [lindex [dict get $derated $end] 0]} {
            dict set derated $end $figures
        }
    }
}

# The same paths without the derates of the constraints, which scale every
# cell and wire delay by 0.95 early and 1.05 late, and the SRAM arcs by 0.90
# and 1.10. Each is found again by its start and hold cells, because without
# the derates another path through the cell can be the shortest.
set_mode func_ff
set sram_lib_cells [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]
foreach side {-early -late} {
    set_timing_derate $side 1.0 -cell_delay
    set_timing_derate $side 1.0 -net_delay
    set_timing_derate $side 1.0 -cell_delay $sram_lib_cells
}
set plain [dict create]
dict for {end figures} $derated {
    set through [concat {*}[lmap pin [lindex $figures 7] {list -through $pin}]]
    set path [lindex [find_timing_paths -from [lindex $figures 6] {*}$through -to [get_pins $end] -path_delay min \
        -scenes func_ff] 0]
    if {$path eq "" || [catch {bare_figures $path} figures]} {
        fail "hold path to $end not timed again without derates"
    }
    dict set plain $end $figures
}

set causes {"fails without any margin" "tipped by derate" "tipped by uncertainty" "tipped by the flow margin" "not needed"}
set units [dict create]
set flop_rows {}
set port_rows {}
set untimed {}
set also_flops 0
dict for {end cells} $data_ends {
    if {![dict exists $derated $end] || ![dict exists $plain $end]} {
        lappend untimed $end
        continue
    }
    lassign [dict get $plain $end] plain_bare data_delay launch_time capture_time launch_cell port
    set with_derate [expr {[lindex [dict get $derated $end] 0] + $clock_hold_uncertainty}]
    set without     [expr {$plain_bare + $clock_hold_uncertainty}]
    if {$without < 0.0} {
        set cause [lindex $causes 0]
    } elseif {$with_derate < 0.0} {
        set cause [lindex $causes 1]
    } elseif {$with_derate < $clock_hold_uncertainty} {
        set cause [lindex $causes 2]
    } elseif {$with_derate < $clock_hold_uncertainty + $hold_margin} {
        set cause [lindex $causes 3]
    } else {
        set cause [lindex $causes 4]
    }
    set capture_inst [file dirname $end]
    set capture_net [clock_net_of [get_cells -of_objects [get_pins $end]]]
    set gated [gated_net $capture_net]
    set skew  [expr {$capture_time - $launch_time}]
    set unit  [unit_of $capture_inst]
    if {$port eq ""} {
        set apart [expr {[clock_net_of $launch_cell] ne $capture_net}]
        lappend flop_rows [list $unit $end [llength $cells] $skew $data_delay $without $with_derate $cause $apart $gated]
        dict lappend units [list $unit flop] [list $cells $skew $cause $apart $gated]
    } else {
        lappend port_rows [list $unit $end $port [llength $cells] $launch_time $skew $data_delay $without $with_derate \
            $cause $gated]
        set starts [get_fanin -to [get_pins -of_objects [get_cells $cells] -filter "direction == output"] \
            -startpoints_only -flat]
        if {0 in [lmap start $starts {get_property $start is_port}]} {
            incr also_flops
        }
        dict lappend units [list $unit port] [list $cells $skew $cause - $gated]
    }
}

section "6. Functional D hold cells by unit and cause"
emit "Every flop D input that a hold cell of class functional D reaches, in func"
emit "mode at FF. The worst hold path through each of its hold cells is timed,"
emit "and the one with the least slack without the hold cells' delay is kept as"
emit "the endpoint's worst bare path. Every figure is taken on that path, and the"
emit "endpoint is listed by where it starts: at a flop or SRAM in the first"
emit "table, at an input port in the second. Other paths through the same hold"
emit "cells are not timed, so an endpoint that a flop also reaches through them"
emit "is listed as from an input port when its worst bare path starts there."
emit "Skew is the capture clock arrival less the launch clock arrival and Path"
emit "the data path delay from the launch clock pin without the hold cells, both"
emit "without derate. Bare is the hold slack without the hold cells,"
emit "the $clock_hold_uncertainty ps hold uncertainty and the derates. Derated adds the derates of the"
emit "constraints (0.95 early, 1.05 late on cells and wires, 0.90 and 1.10 on the"
emit "SRAM arcs). The cause is the first of derate, uncertainty ($clock_hold_uncertainty ps) and the"
emit "flow's hold margin ($hold_margin ps) that takes the slack under zero. Leaves tells"
emit "whether launch and capture clock pins hang on different clock nets, Gated"
emit "whether a clock gate lies above the capture flop. Times in ps."
emit
emit [format "%-18s %-56s %5s %6s %6s %6s %7s  %-26s %-6s %s" Unit Endpoint Cells Skew Path Bare Derated Cause Leaves Gated]
foreach row [lsort -index 1 [lsort -index 0 $flop_rows]] {
    lassign $row unit end count skew data_delay without with_derate cause apart gated
    emit [format "%-18s %-56s %5d %6.1f %6.1f %6.1f %7.1f  %-26s %-6s %s" $unit $end $count $skew $data_delay \
        $without $with_derate $cause [expr {$apart ? "apart" : "same"}] [expr {$gated ? "yes" : "no"}]]
}
emit
emit "For the endpoints below, the worst bare path starts at an input port and"
emit "has no launch clock. The path is timed in the same way from"
emit "the port and launches at the port's arrival as timed, which is the min input"
emit "delay of the constraints after the clock arrival at its reference pin plus"
emit "the delay of the driving cell. Skew is the capture clock arrival less that"
emit "launch, and Path the data path delay from the port without the hold cells."
emit "Input buffers that hold repair marked count as hold cells, so their delay is"
emit "left out of Path as well."
emit
emit [format "%-18s %-56s %-20s %5s %6s %6s %6s %6s %7s  %-26s %s" Unit Endpoint Port Cells Launch Skew Path Bare \
    Derated Cause Gated]
foreach row [lsort -index 1 [lsort -index 0 $port_rows]] {
    lassign $row unit end port count launch_time skew data_delay without with_derate cause gated
    emit [format "%-18s %-56s %-20s %5d %6.1f %6.1f %6.1f %6.1f %7.1f  %-26s %s" $unit $end $port $count $launch_time \
        $skew $data_delay $without $with_derate $cause [expr {$gated ? "yes" : "no"}]]
}
emit
emit "By unit and the start of the worst bare path (flop or input port):"
emit "endpoints, the hold cells that reach them and their area, the median skew,"
emit "the endpoints by cause, and those with launch and capture on different"
emit "leaves or a gated capture clock."
emit
emit [format "%-18s %-6s %6s %6s %8s %7s %6s %6s %6s %6s %6s %6s %6s" Unit From Ends Cells "Area um2" "Skew" \
    Fails Derate Uncert Margin Needs0 Apart Gated]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $units]]] {
    set entries [dict get $units $key]
    set unit_cells [lsort -unique [concat {*}[lmap entry $entries {lindex $entry 0}]]]
    set area 0.0
    foreach name $unit_cells {
        set master [[$block findInst $name] getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set counts [lmap cause $causes {llength [lsearch -all -exact -index 2 $entries $cause]}]
    set apart [expr {[lindex $key 1] eq "port" ? "-" : [llength [lsearch -all -exact -index 3 $entries 1]]}]
    emit [format "%-18s %-6s %6d %6d %8.1f %7.1f %6d %6d %6d %6d %6d %6s %6d" {*}$key [llength $entries] \
        [llength $unit_cells] $area [median [lmap entry $entries {lindex $entry 1}]] {*}$counts $apart \
        [llength [lsearch -all -exact -index 4 $entries 1]]]
}
emit
set flop_counts [lmap cause $causes {llength [lsearch -all -exact -index 7 $flop_rows $cause]}]
set port_counts [lmap cause $causes {llength [lsearch -all -exact -index 9 $port_rows $cause]}]
foreach {label count counts} [list "whose worst bare path starts at a flop or SRAM" [llength $flop_rows] $flop_counts \
        "whose worst bare path starts at an input port" [llength $port_rows] $port_counts \
        "timed in all" [expr {[llength $flop_rows] + [llength $port_rows]}] \
        [lmap flop $flop_counts port $port_counts {expr {$flop + $port}}]] {
    emit [format "%d endpoints %s: %s" $count $label [join [lmap cause $causes number $counts {format "%d %s" $number $cause}] ", "]]
}
emit [format "%d of the %d endpoints whose worst bare path starts at an input port are also reached from a flop or SRAM through their hold cells" \
    $also_flops [llength $port_rows]]
emit [format "%d of the %d endpoints of the functional D hold cells have no hold path through them and are untimed%s" \
    [llength $untimed] [dict size $data_ends] [expr {[llength $untimed] > 0 ? ", first [lindex $untimed 0]" : ""}]]

# ----------------------------------------------------------------------------
# 7. SRAM window on global routes against sign-off
# ----------------------------------------------------------------------------

# The flow's SRAM report (report_sram_inputs) names an SRAM as the flow
# does, and gives its leads, place at SS, holds and verdict by columns.
proc report_name {name} {
    return [string map {u_plane_write.g_bank bank u_org_path.u_ram.u_ram {original RAM}} $name]
}

proc read_sram_report {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set header [regexp -all -inline {\S+} [lindex $lines 0]]
    if {$header ne {SRAM SS e SS l FF e FF l Ahead Hold f Hold s Window}} {
        fail "$file: header not understood: [lindex $lines 0]"
    }
    set rows [dict create]
    set latest ""
    foreach line [lrange $lines 1 end] {
        if {[regexp {^[0-9]+ of [0-9]+ SRAMs in the window: .* latest flop \(([-0-9.]+) ps\) at SS$} $line -> latest]} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set figures [lrange $words end-7 end-3]
        set numbers 0
        foreach figure $figures {
            if {[string is double -strict $figure]} {
                incr numbers
            }
        }
        if {[llength $words] < 9 || $numbers != 5 || [lindex $words end] ni {in OUTSIDE}} {
            fail "$file: line not understood: $line"
        }
        set name [join [lrange $words 0 end-8]]
        if {[dict exists $rows $name]} {
            fail "$file: $name is listed twice"
        }
        dict set rows $name $figures
    }
    if {$latest eq ""} {
        fail "$file: no line gives the latest flop"
    }
    return [list $rows $latest]
}

lassign [read_sram_report $cts_srams] cts_rows cts_latest
if {[dict size $cts_rows] != [llength $srams]} {
    fail "$cts_srams lists [dict size $cts_rows] SRAMs, the netlist holds [llength $srams]"
}

section "7. SRAM window on global routes against sign-off"
emit "Global is the clock-tree stage's own timing on global routes after its"
emit "timing repair, from [file tail $cts_srams], with the latest flop at [format %.1f $cts_latest] ps at SS."
emit "Sign-off is the timing on sign-off's parasitics of sections 3 and 4, with"
emit "the latest flop at [format %.1f $ss_latest] ps. Change is sign-off's figure less the one on"
emit "global routes. Lead FF and Lead SS are taken over the earliest port"
emit "register, Ahead is the place ahead of the latest flop at SS. The settings"
emit "keep [lindex $sram_lead_guard 0] ps of lead at FF and [lindex $sram_lead_guard 1] ps at SS for this change. Times in ps."
emit
emit [format "%-13s %21s   %21s   %21s" "" "Lead FF" "Lead SS" "Ahead SS"]
emit [format "%-13s %7s %7s %6s   %7s %7s %6s   %7s %7s %6s" SRAM Global Sign-off Change Global Sign-off Change \
    Global Sign-off Change]
set changes [dict create lead_ff {} lead_ss {} ahead {}]
set lost_lead 0
set moved_ahead 0
foreach entry $srams {
    set name [lindex $entry 0]
    if {![dict exists $cts_rows [report_name $name]]} {
        fail "$name is not listed in $cts_srams"
    }
    lassign [dict get $cts_rows [report_name $name]] global_lead_ss - global_lead_ff - global_ahead
    set figures [dict get $measures $name]
    set lead_ff [expr {[dict get $figures first] - [dict get $figures own]}]
    lassign [dict get $ss_srams $name] - lead_ss - ahead
    set row [list [short_name $name]]
    foreach key {lead_ff lead_ss ahead} global [list $global_lead_ff $global_lead_ss $global_ahead] \
            signoff [list $lead_ff $lead_ss $ahead] {
        set change [expr {$signoff - $global}]
        dict lappend changes $key $change
        lappend row $global $signoff $change
    }
    if {$lead_ff - $global_lead_ff < -[lindex $sram_lead_guard 0]} {
        incr lost_lead
    }
    if {$ahead - $global_ahead > [lindex $sram_lead_guard 1]} {
        incr moved_ahead
    }
    emit [format "%-13s %7.1f %7.1f %+6.1f   %7.1f %7.1f %+6.1f   %7.1f %7.1f %+6.1f" {*}$row]
}
emit
foreach key {lead_ff lead_ss ahead} label {"Lead FF" "Lead SS" "Ahead SS"} {
    set values [dict get $changes $key]
    emit [format "%s changed by %+.1f to %+.1f ps over the %d SRAMs" $label \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
emit [format "%d SRAMs lost more lead at FF than the guard of %.1f ps, %d moved further ahead at SS than the guard of %.1f ps" \
    $lost_lead [lindex $sram_lead_guard 0] $moved_ahead [lindex $sram_lead_guard 1]]

# ----------------------------------------------------------------------------
# 8. Spare cells
# ----------------------------------------------------------------------------

# Coverage table and verdict of the spare cell check's report
# (check_spares.tcl): for each kind, the spares placed, the worst and 99th
# percentile distance from a logic cell, the cells beyond the goal and the
# goal in um.
proc read_spare_coverage {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set database ""
    set cells ""
    set rows {}
    set verdict ""
    set table 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[regexp {^Spare cells of (\S+), stage (\S+)$} $line -> database stage]} {
            set database "$database ($stage)"
        } elseif {[regexp {^Coverage of ([0-9]+) logic cells:} $line -> cells]} {
            set table 1
        } elseif {$table && $words eq {kind spares worst_um p99_um over goal_um}} {
            continue
        } elseif {$table && [llength $words] == 0} {
            set table 0
        } elseif {$table} {
            lassign $words kind count worst p99 over goal
            if {[llength $words] != 6 || ![string is integer -strict $count] || ![string is integer -strict $over]
                    || !([string is double -strict $worst] || $worst eq "-")} {
                fail "$file: coverage line not understood: $line"
            }
            lappend rows [list $kind $count $worst $over $goal]
        } elseif {[regexp {^(PASS|FAIL)  coverage +(.*)$} $line -> result figure]} {
            set verdict "$result, $figure"
        }
    }
    if {$cells eq "" || [llength $rows] == 0 || $verdict eq ""} {
        fail "$file holds no coverage table and verdict of the spare cell check"
    }
    return [list $database $cells $rows $verdict]
}

section "8. Spare cells"
if {$spare_file eq ""} {
    emit "Spare cell coverage: not measured: no spare report (SPARE_REPORT is not set)"
} else {
    lassign [read_spare_coverage $spare_file] spare_database spare_cells spare_rows spare_verdict
    set worst_gate {}
    set parts {}
    set beyond 0
    foreach row $spare_rows {
        lassign $row kind count worst over goal
        incr beyond $over
        if {$worst eq "-"} {
            lappend parts "no placed $kind spare"
        } elseif {$kind eq "flop"} {
            lappend parts [format "worst %.1f um to a spare flop" $worst]
        } elseif {$worst_gate eq "" || $worst > [lindex $worst_gate 1]} {
            set worst_gate [list $kind $worst]
        }
    }
    if {$worst_gate ne ""} {
        set parts [linsert $parts 0 [format "worst %.1f um to a spare gate (%s)" [lindex $worst_gate 1] [lindex $worst_gate 0]]]
    }
    lappend parts "$beyond cells beyond a goal"
    emit "Spare cell coverage of $spare_database, from [file tail $spare_file]: $spare_verdict"
    emit "  [join $parts {, }]"
}

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# A missed goal listed in signoff/pending as measure-NAME stays open
# instead of failing; a listed goal that is met fails, so that its row is
# removed. The key has no colon, since sign-off reads NAME:CHECK rows as
# its own.
set pending [dict create]
if {[file isfile signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(measure-\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $channel
}

section "9. Goals of the release"
set misses {}
set open_goals {}
set failed_goals [dict create]
foreach {label value limit unit} [list \
        "scan input class" [dict get $class_cells "scan input"] $scan_hold_cells_max "hold cells" \
        "SRAM input class" [dict get $class_cells "SRAM input"] $sram_hold_cells_max "hold cells" \
        "hold cell area" [format %.1f $hold_area] $hold_area_max um2] {
    set key "measure-[string map {{ } _} $label]"
    if {$value > $limit && [dict exists $pending $key]} {
        lappend open_goals $label
        emit "OPEN  goal: $label $value $unit, at most $limit, pending ($key)"
    } elseif {$value > $limit} {
        lappend misses "$label $value $unit, at most $limit"
        dict set failed_goals $label "$value $unit"
        emit "FAIL  goal: $label $value $unit, at most $limit"
    } elseif {[dict exists $pending $key]} {
        lappend misses "$label $value $unit is met but listed as pending ($key)"
        dict set failed_goals $label "$value $unit"
        emit "FAIL  goal: $label $value $unit, at most $limit, met but listed as pending"
    } else {
        emit "PASS  goal: $label $value $unit, at most $limit"
    }
}
emit

# A bad input names the goals that it spoils, with the figures it landed.
if {[info exists fault_goals]} {
    set spoiled [lsort [dict keys $fault_goals]]
    set failed  [lsort [dict keys $failed_goals]]
    set landed  1
    dict for {label value} $fault_goals {
        if {![dict exists $failed_goals $label] || [lindex [dict get $failed_goals $label] 0] != $value} {
            set landed 0
        }
    }
    if {$spoiled eq $failed && $landed} {
        emit "Bad input: failed on exactly its spoiled goals, at the figures it landed:\
            [join [lmap label $spoiled {string cat $label " " [dict get $failed_goals $label]}] {, }]"
    } else {
        emit "Bad input: spoiled [join [lmap label $spoiled {string cat $label " " [dict get $fault_goals $label]}] {, }];\
            failed [join [lmap label $failed {string cat $label " " [dict get $failed_goals $label]}] {, }]"
    }
}
if {[llength $misses] > 0} {
    emit "measure: FAIL, [join $misses {; }]"
    close $report
    exit 1
}
if {[llength $open_goals] > 0} {
    emit "measure: OPEN, pending: [join $open_goals {, }]"
} else {
    emit "measure: PASS"
}
close $report
