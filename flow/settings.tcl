# =============================================================================
# settings.tcl    Platform files and settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Design and build folders
# -----------------------------------------------------------------------------

set design_top    rdo_top
set build_dir     [expr {[info exists ::env(BUILD_DIR)]  ? $::env(BUILD_DIR)  : "build/flow"}]
set netlist_file  [expr {[info exists ::env(NETLIST)]    ? $::env(NETLIST)    : "build/synth/rdo_top.v"}]
set sdc_func      [expr {[info exists ::env(SDC_FUNC)]   ? $::env(SDC_FUNC)   : "constraints/func.sdc"}]
set sdc_shift     [expr {[info exists ::env(SDC_SHIFT)]  ? $::env(SDC_SHIFT)  : "constraints/shift.sdc"}]
set report_dir    $build_dir/reports
file mkdir $build_dir $report_dir

set_thread_count 8

# The few commands of the place-and-route tool that OpenROAD lacks.
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lef_dir       $platform_dir/lef
set lib_dir       $platform_dir/lib/NLDM

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list \
    $lef_dir/fakeram_256x64.lef \
    $lef_dir/fakeram7_128x64.lef]

# Slow corner only: SS, 0.63 V, 100 C. The cell libraries come first because
# the first Liberty file read sets the time unit (ps), and the SRAM views use ns.
# The RVT buffers are read only for the port driver that the constraints name.
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib

# Fast corner: FF, 0.77 V, 0 C. The SRAM views are typical only and serve
# both corners.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

set site_name     asap7sc7p5t
set rc_script     $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# The kit bars the fractional-drive cells (*xp*, *x1p*) to ease pin access
# in detailed routing. They carry about twice the signal pins per site of
# the other logic cells and drive weakly: NAND2xp33 into 10 fF at SS gives
# 353 ps of slew, over the 320 ps limit. HAxp5, MAJIxp5 and the wide AOI
# and OAI cells come in no other drive and go with them. The kit gives the
# two x1p5 cells no reason of their own. The HB delay cells fall under *xp*
# too, and hold repair alone frees them. The kit bars SDF* and ICG* as
# well, since scan flops come from the scan step and clock gates from the
# RTL. The scan step swaps only DFFHQN, so DFFHQx4 (Q pin), DFFLQ* (falling
# edge) and DFFASRHQN* (set and reset) stay out. The RVT cells have no LEF
# here and model only the port driver of the constraints.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* *_ASAP7_75t_R}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Frozen at RTL freeze: 562 rows of 0.270 um, twice as wide as high, for
# 52% start utilization. The netlist must start within the range.
set die_width          303.48   ;# um
set die_height         151.74   ;# um
set start_utilization_range {0.51 0.53}
set row_height         0.270

set bank_master        fakeram_256x64
set org_master         fakeram7_128x64
set sram_masters       [list $bank_master $org_master]
set bank_count         19
set pair_channel       10.0     ;# between the pin edges of a mirrored pair
set macro_halo         1.0      ;# row keep-out around every macro
set pair_gap           [expr {2 * $macro_halo}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_hor_layers     {M4 M6}
set pin_ver_layers     {M5 M7}
set north_pin_span     60.0     ;# centred on the north edge

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set supply_net         VDD
set ground_net         VSS

# M8 and M9 carry no resistance in the platform's RC script, and the grid
# analysis stops without it. Values from the platform's extraction rules.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density      0.60

# Gates with seven or more inputs get a free site on each side. Packed at
# three quarters in the crossbar, their pins left the router a cut spacing
# fault that further calls did not clear.
set padded_cells       {AO33* OA33*}

source [file join [file dirname [info script]] .. constraints scan_chains.tcl]
# Port buffers drive the workload's data. As BUFx4 they took 0.27 mW of it
# in run r13, where release 1.3's, which repair had sized down to BUFx2,
# took 0.18 mW; repair sizes up those that need it.
set port_buffer_cell   BUFx2_ASAP7_75t_L

# Spare cells
# Each group holds the gates of the kinds below, at the size of each
# function that synthesis and repair use most, and two tie cells. Groups
# stand on a grid over the logic rows, with a second group in each grid
# square whose cell area is in the densest third, and a spare flop in every
# second group along each axis of the grid. Group and flop counts are those
# that the grid gives on this floorplan; the stage stops on any other.
set spare_kinds {
    nand2 {NAND2x1_ASAP7_75t_L 2}
    nor2  {NOR2x1_ASAP7_75t_L  2}
    and2  {AND2x2_ASAP7_75t_L  1}
    or2   {OR2x2_ASAP7_75t_L   1}
    inv   {INVx1_ASAP7_75t_L   2}
    buf   {BUFx2_ASAP7_75t_L   1}
    aoi21 {AOI21x1_ASAP7_75t_L 1}
    oai21 {OAI21x1_ASAP7_75t_L 1}
    aoi22 {AOI22x1_ASAP7_75t_L 1}
    xor2  {XOR2x2_ASAP7_75t_L  1}
    xnor2 {XNOR2x2_ASAP7_75t_L 1}
}
set spare_flop_master  SDFHx1_ASAP7_75t_L
set spare_tie_low      TIELOx1_ASAP7_75t_L
set spare_tie_high     TIEHIx1_ASAP7_75t_L
set spare_pitch        20.0     ;# um, grid of groups
set spare_flop_step    2        ;# grid steps between spare flops
set spare_dense_share  0.33     ;# densest squares that take a second group
set spare_pin_clearance 5.0     ;# um from any port pin
set spare_groups       138      ;# groups the grid gives
set spare_flops        69       ;# spare flops the grid gives

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7

# Share of each layer's tracks that global routing leaves to detailed
# routing. M2 and M3 hold the cell pin access and M2 the rails, so they keep
# the platform's 0.25. M4 to M7 carry no cell pins, and the grid's straps and
# vias are already counted as blockages there, so 0.10 is kept. With 0.25 on
# them the global route left a few tracks over capacity, each beside free
# tracks.
set layer_adjustments  {M2 0.25 M3 0.25 M4 0.10 M5 0.10 M6 0.10 M7 0.10}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_wire_layer   M5
set clock_max_skew     20       ;# ps, among the flops
set clock_trunk_layers M4:M7    ;# double spacing
set clock_trunk_levels 3

# Skew across flops and SRAM clock pins: the limit of 80 ps less 10 ps kept
# for routing and extraction. The clock-tree stage stops above it.
set clock_skew_limit   70.0     ;# ps, at SS and FF

# Each SRAM clock pin gets its own driver, tapped from the tree, so that the
# pin is clocked ahead of its port registers: at FF by at least 21 ps for
# the SRAM's input hold, at SS by at most 70 ps ahead of the latest flop.
# The stage aims each SRAM at the top of that window less the guard, and
# stops only outside the window itself. The guard is an aim: the final
# layout is judged against the window on sign-off's parasitics, and the
# input hold comes from hold repair, so an SRAM that ends inside the guard
# costs hold cells, not a fault.
set sram_clock_buffer  BUFx6f_ASAP7_75t_L
set sram_feed_buffer   BUFx4_ASAP7_75t_L
set sram_trim_buffers  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_lead_ff_min   21.0     ;# ps at FF
set sram_skew_ss_max   70.0     ;# ps at SS, ahead of the latest flop
set sram_tap_reach     {90.0 150.0}   ;# um along x and y, in steps
set sram_aim_tolerance 3.0      ;# ps at SS, under the aim
set sram_tap_tries     16       ;# taps timed for each SRAM and reach

# Guards for the largest change from the clock-tree stage's report to
# sign-off's parasitics, rounded up to 0.5 ps. With the schedule judged on
# a whole global route (trial B9, run r20's placement), from that report to
# the extracted layout of the routing stage the lead at FF fell by up to
# 1.3 ps and the pins moved up to 7.1 ps further ahead of the latest flop
# at SS; from the flow's extraction to sign-off's parasitics (run r20) the
# lead fell by up to 3.7 ps and the pins moved up to 0.7 ps further ahead.
set sram_lead_guard    {5.0 8.0}  ;# ps at FF and SS

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Setup is repaired 30 ps past zero on global routes, the slack at SS that
# the final layout must keep in func mode.
set setup_margin       30.0     ;# ps

# Hold margins cover the flow's optimism against sign-off, endpoint by
# endpoint (make hold-correlation): for each class of endpoint, the worst
# optimism among the ends within 30 ps of failing, plus 2.0 ps, rounded up
# to 0.5 ps. Repair takes one margin for every register input, the largest
# of its classes: scan inputs, 4.1 ps plus 2.0. Repair aims each end at the
# margin and pads no end that meets it (tool_hold_repair_options).
# Stages that repair on global routes use the same margin. Repaired to it
# there, few ends read under it on the extracted layout, and the ECO stage
# takes those up; an aim 1.5 ps higher, the median by which a fresh global
# route read repaired ends above their extraction, only added hold cells.
set hold_margin               6.5    ;# ps, on extracted parasitics
set global_route_hold_margin  6.5    ;# ps

source [file join [file dirname [info script]] .. constraints clock_margins.tcl]

# SRAM inputs must hold by 10 ps on sign-off's parasitics, where the flow
# reads up to 6.0 ps more: with the 2.0 ps guard they are repaired to 18 ps,
# 11.5 ps beyond hold_margin, wherever they hold less before repair.
set sram_hold_margin   11.5     ;# ps, beyond hold_margin
set hold_buffer_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set max_hold_percent   10.0     ;# of standard cell area
set max_slvt_percent   35.0     ;# of cells

# The ECO stage repairs and routes again while any end is under its margin
# on the extracted layout, and stops after the last round.
set eco_rounds         3
set eco_round_guard    0.5      ;# ps past the margin, per later round

# -----------------------------------------------------------------------------
# Routing and finishing
# -----------------------------------------------------------------------------

# M1 holds the cell pins alone. Router wires on M1 over a cell's contacts
# broke the deck's rule that a contact is exactly as wide as its M1.
set detail_layers      {M2 M7}
set detail_route_calls   3

# Fill of both thresholds, so that each gap takes the implant of its
# neighbours.
set filler_cells {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}

# -----------------------------------------------------------------------------
# Common steps
# -----------------------------------------------------------------------------

proc load_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc load_lefs {} {
    read_lef -tech $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef -library $lef
    }
}

proc set_parasitics_model {} {
    source $::rc_script
    foreach {layer resistance} $::upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

# From the clock tree on, estimates on global routes take the extraction
# rules, so that the SRAM clock schedule and the repairs on global routes
# read what the extracted layout will. On run r17's routed netlist, routed
# globally afresh, the plain per-layer values put the SRAM pins 4.4 ps later
# to 13.5 ps earlier than sign-off's parasitics at SS, against the latest
# flop, and their lead at FF 8.3 ps under to 3.9 ps over it; with the rules
# the figures were 6.1 ps later to 4.5 ps earlier, and 0.6 ps under to 4.0
# ps over. The tree itself is still built on the plain clock wire value,
# and the rules are set once it stands.
proc estimate_as_extracted {} {
    tool_estimate_from_rules $::platform_dir/rcx_patterns.rules
}

proc open_stage {stage} {
    load_libraries
    read_db $::build_dir/$stage.odb
}

# Both modes at both corners, for the clock tree and timing repair. Each
# scene has a mode of its own, so that its port budgets can count from its
# own corner's clock arrival. The constraints are read again by read_modes
# once the tree stands and its parasitics are set.
set scenes {func_ss func_ff shift_ss shift_ff}

proc scene_sdc {scene} {
    return [dict get [dict create func $::sdc_func shift $::sdc_shift] [lindex [split $scene _] 0]]
}

proc scene_libs {scene} {
    return [dict get [dict create ss $::slow_libs ff $::fast_libs] [lindex [split $scene _] 1]]
}

proc open_stage_scenes {stage} {
    foreach lib [concat $::slow_libs $::fast_libs] {
        read_liberty $lib
    }
    read_db $::build_dir/$stage.odb
    foreach scene $::scenes {
        read_sdc -mode $scene [scene_sdc $scene]
        define_scene $scene -mode $scene -liberty [scene_libs $scene]
    }
}

# Port budgets count from the clock arrival at a reference register, early
# for -min and late for -max, as sign-off times them. The router's timer
# counts them the other way round, which put output hold 18 ps under
# sign-off's at FF. Each mode's constraints are read as written, and a file
# of plain port delays for the scene follows them in build/sdc: every budget
# that names a reference pin, counted from the clock edge with the arrival
# at the register nearest that corner's mean added.
proc read_modes {} {
    set folder $::build_dir/sdc
    file mkdir $folder
    set ::scene_references [dict create]
    foreach scene $::scenes {
        read_sdc -mode $scene [scene_sdc $scene]
        set_mode $scene
        write_sdc -no_timestamp $folder/${scene}_read.sdc
        write_port_delays $scene $folder/${scene}_read.sdc $folder/${scene}_ports.sdc
        read_sdc -mode $scene $folder/${scene}_ports.sdc
    }
}

# The budgets are taken from the constraints as the timer holds them. Every
# line that names a reference pin must be understood, or the stage stops.
proc write_port_delays {scene written target} {
    set channel [open $written]
    set lines [split [read $channel] \n]
    close $channel
    set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^ {}]+)\}\]( -min| -max)? -add_delay -reference_pin \[get_pins \{[^{}]+\}\] \[get_ports \{([^ {}]+)\}\]$}
    set budgets {}
    set referenced 0
    foreach line $lines {
        if {![string match *-reference_pin* $line]} {
            continue
        }
        incr referenced
        if {![regexp $pattern $line -> command delay clock side port]} {
            error "port budget not understood in $written: $line"
        }
        lappend budgets [list $command $delay $clock [string trim $side] $port]
    }
    if {$referenced == 0} {
        error "no port budget with a reference pin in $written"
    }
    set channel [open $target w]
    puts $channel "# Port delays of scene $scene, written by the flow's read_modes (flow/settings.tcl)."
    puts $channel "# The router's timer counts a -reference_pin budget from the late arrival for"
    puts $channel "# -min and the early one for -max, the reverse of sign-off. Each budget that"
    puts $channel "# names a reference pin is therefore replaced by a plain delay from the clock"
    puts $channel "# edge, with the reference register's arrival in this scene's corner added."
    set cleared [dict create]
    foreach budget $budgets {
        lassign $budget command delay clock side port
        set key "$command $clock $port"
        if {![dict exists $cleared $key]} {
            dict set cleared $key 1
            puts $channel "un$command -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
        }
    }
    foreach budget $budgets {
        lassign $budget command delay clock side port
        lassign [scene_reference $scene $clock] early late
        set sides [expr {$side eq "" ? {-max -min} : [list $side]}]
        foreach side $sides {
            set arrival [expr {$side eq "-max" ? $late : $early}]
            set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
            puts $channel [format "%s %.6f -clock \[get_clocks {%s}\] %s -add_delay \[get_ports {%s}\]" \
                $command $value $clock $side $port]
        }
    }
    close $channel
    puts [format "Port delays      %-8s %d budgets with a reference pin, written to %s" $scene [llength $budgets] $target]
}

# Early and late arrival at the register whose mid arrival lies nearest the
# mean of the clock's rising-edge registers in the scene. SRAMs and clock
# gates are left out.
proc scene_reference {scene clock} {
    if {[dict exists $::scene_references $scene $clock]} {
        return [dict get $::scene_references $scene $clock]
    }
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[is_sram $cell]} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] > 0} {
            continue
        }
        with_output_to_variable text {
            report_arrival -scene $scene -digits 6 $pin
        }
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend times [list [get_full_name $pin] $early $late]
        }
    }
    if {[llength $times] == 0} {
        error "no register of $clock has a rising arrival in $scene"
    }
    set total 0.0
    foreach entry $times {
        set total [expr {$total + ([lindex $entry 1] + [lindex $entry 2]) / 2.0}]
    }
    set mean [expr {$total / [llength $times]}]
    set ranked [lmap entry $times {
        list [expr {abs(([lindex $entry 1] + [lindex $entry 2]) / 2.0 - $mean)}] {*}$entry
    }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin early late
    puts [format "Port reference   %-8s %-10s %s, %.1f to %.1f ps, mean %.1f ps" $scene $clock $pin $early $late $mean]
    dict set ::scene_references $scene $clock [list $early $late]
    return [list $early $late]
}

# Worst slack, total negative slack and failing endpoints of every scene,
# printed and written to reports/STAGE_timing.txt.
proc report_scene_timing {stage} {
    set lines [list [format "%-10s %-6s %10s %12s %8s" Scene Check "WNS ps" "TNS ps" Failing]]
    foreach scene $::scenes {
        foreach {delay check} {max setup min hold} {
            set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
            if {[llength $paths] == 0} {
                error "$stage: no $check path is timed in scene $scene"
            }
            set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
            set total 0.0
            set count 0
            foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set total [expr {$total + [get_property $end slack]}]
                incr count
            }
            lappend lines [format "%-10s %-6s %10.1f %12.1f %8d" $scene $check $worst $total $count]
        }
    }
    set channel [open $::report_dir/${stage}_timing.txt w]
    foreach line $lines {
        puts "Timing           $line"
        puts $channel $line
    }
    close $channel
}

# Hold repair alone may use the delay cells, which the platform bars: they
# are freed for it and barred again at once, so that no later setup repair
# or design repair takes one as a buffer. Every cell that it inserts is
# marked in the database, so that the share of hold cells can be counted
# by query. A clock uncertainty on a pin replaces the clock's own, so the
# clock pins of the SRAMs that need the SRAM margin get the clock's hold
# uncertainty plus that margin while hold repair runs.
proc repair_hold {margin} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }

    # SRAMs whose inputs hold less than the aim at FF before repair
    set aim [expr {$margin + $::sram_hold_margin}]
    set clock_pins {}
    foreach clock_pin [sram_clock_pins] {
        set cell [get_cells -of_objects $clock_pin]
        set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
        set paths {}
        foreach scene {func_ff shift_ff} {
            lappend paths {*}[find_timing_paths -to $inputs -path_delay min -scenes $scene -group_path_count 1]
        }
        if {[llength $paths] == 0} {
            error "no hold path to the inputs of [get_full_name $cell]"
        }
        set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        set verdict [expr {$worst < $aim ? "margin added" : "no margin"}]
        puts [format "SRAM hold        %-44s %6.1f ps at FF before repair, %s" [get_full_name $cell] $worst $verdict]
        if {$worst < $aim} {
            lappend clock_pins $clock_pin
        }
    }
    puts "SRAM hold        [llength $clock_pins] of [llength [sram_clock_pins]] SRAMs get the SRAM margin of $::sram_hold_margin ps"

    if {[llength $clock_pins] > 0} {
        foreach scene $::scenes {
            set_mode $scene
            set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $::sram_hold_margin}] $clock_pins
        }
    }
    unset_dont_use $::hold_buffer_cells
    repair_timing -hold -hold_margin $margin {*}[tool_hold_repair_options] \
        -max_buffer_percent $::max_hold_percent
    set_dont_use $::hold_buffer_cells
    if {[llength $clock_pins] > 0} {
        foreach scene $::scenes {
            set_mode $scene
            unset_clock_uncertainty -hold $clock_pins
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            odb::dbBoolProperty_create $inst hold_repair 1
            incr count
        }
    }
    puts "Hold repair      $count cells inserted and marked"
    return $count
}

# The SRAM views do not mark their cells as macros, so the timer's SRAM
# cells are told by their masters.
proc is_sram {cell} {
    return [expr {[get_property $cell ref_name] in $::sram_masters}]
}

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock]} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    return $pins
}

# Hold cells are the delay cells of either threshold and every cell that
# hold repair marked when it inserted it.
proc is_hold_cell {inst} {
    set property [odb::dbBoolProperty_find $inst hold_repair]
    return [expr {[regexp {^HB[1-4]xp67_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]
                  || ($property ne "NULL" && [$property getValue])}]
}

# Taps, fill and decap carry no logic and stay out of every count.
proc is_physical {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                  || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Counts and areas of the standard cells, the hold cells and the SLVT cells.
# Fails the stage when hold or SLVT cells pass their limit.
proc cell_shares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set shares [dict create cells 0 cell_area 0.0 hold 0 hold_area 0.0 slvt 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical $master]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        dict incr shares cells
        dict set shares cell_area [expr {[dict get $shares cell_area] + $area}]
        if {[string match *_SL [$master getName]]} {
            dict incr shares slvt
        }
        if {[is_hold_cell $inst]} {
            dict incr shares hold
            dict set shares hold_area [expr {[dict get $shares hold_area] + $area}]
        }
    }
    set hold_percent [expr {100.0 * [dict get $shares hold_area] / [dict get $shares cell_area]}]
    set slvt_percent [expr {100.0 * [dict get $shares slvt] / [dict get $shares cells]}]
    puts [format "Hold cells       %d, %.1f um2, %.2f%% of %.1f um2 of cells (limit %.0f%%)" \
        [dict get $shares hold] [dict get $shares hold_area] $hold_percent [dict get $shares cell_area] $::max_hold_percent]
    puts [format "SLVT cells       %d of %d, %.2f%% (limit %.0f%%)" \
        [dict get $shares slvt] [dict get $shares cells] $slvt_percent $::max_slvt_percent]
    if {$hold_percent >= $::max_hold_percent || $slvt_percent > $::max_slvt_percent} {
        error "hold cells or SLVT cells over their limit"
    }
    return $shares
}

proc write_report_lines {name lines} {
    set channel [open $::report_dir/$name.txt w]
    foreach line $lines {
        puts "Report           $line"
        puts $channel $line
    }
    close $channel
}

proc pad_dense_cells {} {
    set_placement_padding -masters [get_lib_cells $::padded_cells] -left 1 -right 1
}

# Tracks over capacity on the signal layers after a global route, by layer
# into a report file; returns the total.
proc routing_overflow {file} {
    set block  [ord::get_db_block]
    set tech   [[ord::get_db] getTech]
    set grid   [$block getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows    [llength [$grid getGridY]]
    lassign [split $::signal_layers -] bottom top
    set total 0
    set channel [open $file w]
    puts $channel [format "%-6s %10s %10s %8s %12s %12s" Layer Capacity Usage Percent "Over gcells" "Over tracks"]
    for {set level [[$tech findLayer $bottom] getRoutingLevel]} \
        {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set capacity 0
        set usage 0
        set over_cells 0
        set over_tracks 0
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                set c [expr {int([$grid getCapacity $layer $i $j])}]
                set u [expr {int([$grid getUsage $layer $i $j])}]
                incr capacity $c
                incr usage $u
                if {$u > $c} {
                    incr over_cells
                    incr over_tracks [expr {$u - $c}]
                }
            }
        }
        puts $channel [format "%-6s %10d %10d %7.1f%% %12d %12d" [$layer getName] $capacity $usage \
            [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}] $over_cells $over_tracks]
        incr total $over_tracks
    }
    close $channel
    return $total
}

# Violations in a report of the router's checker.
proc drc_count {file} {
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# Late rising arrivals at SS and FF, by sink group: the flops of clk and the
# SRAM clock pins, apart and together, and the flops of apb_clk. The skews
# are kept in clock_skews by label, corner, clock and group.
set clock_skews [dict create]
proc clock_figures {label} {
    set lines {}
    foreach corner {ss ff} {
        set groups [dict create]
        foreach clock {clk apb_clk} {
            foreach pin [all_registers -clock $clock -clock_pins] {
                set inst  [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
                set group [expr {[$inst isBlock] ? "srams" : "flops"}]
                if {$corner eq "ss"} {
                    set arrival [get_property $pin arrival_max_rise]
                } else {
                    set arrival [late_arrival_of $pin $clock $corner]
                }
                dict lappend groups "$clock $group" $arrival
            }
        }
        dict set groups "clk all" [concat [dict get $groups "clk flops"] [dict get $groups "clk srams"]]
        foreach key {{clk flops} {clk srams} {clk all} {apb_clk flops}} {
            set arrivals [dict get $groups $key]
            set low  [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            lappend lines [format "%-16s %-3s %-8s %-6s %6d  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
                $label $corner {*}$key [llength $arrivals] $low $high [expr {$high - $low}]]
            dict set ::clock_skews "$label $corner $key" [expr {$high - $low}]
        }
    }
    foreach line $lines {
        puts "Clock            $line"
    }
    return $lines
}

# Stops when the skew of clk across flops and SRAM pins, as clock_figures
# found it under the label, is over the limit or missing at either corner.
proc check_clock_skew {label} {
    foreach corner {ss ff} {
        set key "$label $corner clk all"
        if {![dict exists $::clock_skews $key]} {
            error "no skew across flops and SRAM clock pins of clk $label at [string toupper $corner]"
        }
        set skew [dict get $::clock_skews $key]
        if {$skew > $::clock_skew_limit} {
            error [format "skew across flops and SRAM clock pins is %.1f ps at %s %s, over %.1f ps" \
                $skew [string toupper $corner] $label $::clock_skew_limit]
        }
    }
}

proc late_arrival_of {pin clock corner} {
    with_output_to_variable text {
        report_arrival -scene func_$corner -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $corner"
    }
    return $late
}

# -----------------------------------------------------------------------------
# Final reports
# -----------------------------------------------------------------------------

# A clock gate that passes no edge in one mode leaves the registers behind
# it untimed there, so every scene must clock every register.
proc report_clocked_registers {stage} {
    set registers [all_registers -clock_pins]
    set lines {}
    set unclocked {}
    foreach scene $::scenes {
        set clocked 0
        foreach pin $registers {
            with_output_to_variable text {
                report_arrival -scene $scene $pin
            }
            if {[regexp {\((clk|apb_clk) \^\) r} $text]} {
                incr clocked
            }
        }
        lappend lines [format "%-10s %6d of %6d registers clocked" $scene $clocked [llength $registers]]
        if {$clocked != [llength $registers]} {
            lappend unclocked "$scene [expr {[llength $registers] - $clocked}]"
        }
    }
    write_report_lines ${stage}_clocked $lines
    if {[llength $unclocked] > 0} {
        error "registers without a clock: [join $unclocked {, }]"
    }
}

# Worst slack over the paths of every group, or untimed
proc worst_slack_text {paths} {
    if {[llength $paths] == 0} {
        return untimed
    }
    return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

# Worst slack of the paths from the inputs and to the outputs, by scene
proc report_port_slacks {stage} {
    set lines [list [format "%-10s %-7s %10s %10s" Scene Ports "Setup ps" "Hold ps"]]
    set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
    set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    foreach scene $::scenes {
        foreach {label direction ports} [list inputs -from $data_inputs outputs -to [all_outputs]] {
            set worst {}
            foreach delay {max min} {
                lappend worst [worst_slack_text [find_timing_paths $direction $ports -path_delay $delay \
                    -scenes $scene -group_path_count 1]]
            }
            lappend lines [format "%-10s %-7s %10s %10s" $scene $label {*}$worst]
        }
    }
    write_report_lines ${stage}_ports $lines
}

# Clock pins of the registers that launch into an SRAM's inputs
proc sram_port_registers {clock_pin} {
    set cell [get_cells -of_objects $clock_pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $start is_port]} {
            lappend registers {*}[get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
        }
    }
    if {[llength $registers] == 0} {
        error "no port registers found for [get_full_name $cell]"
    }
    return [lsort -unique $registers]
}

# Latest arrival at a flop of clk at SS. A flop that clk does not reach,
# as behind a stopped clock, has no arrival (-INF) and is left out.
proc latest_flop_arrival {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![is_sram [get_cells -of_objects $pin]] && $arrival > -1e30} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "no flop of clk to take the latest clock arrival from"
    }
    return [tcl::mathfunc::max {*}$arrivals]
}

# Lead of each SRAM's clock over its earliest and latest port registers at
# SS and FF, how far it lies ahead of the latest flop at SS, and the worst
# hold at its inputs at FF, against the window of the clock-tree stage.
# Returns the number of SRAMs outside.
proc report_sram_inputs {stage} {
    set latest [latest_flop_arrival]
    set lines [list [format "%-38s %6s %6s %6s %6s %6s %7s %7s  %s" SRAM "SS e" "SS l" "FF e" "FF l" \
        "Ahead" "Hold f" "Hold s" Window]]
    set outside 0
    foreach clock_pin [sram_clock_pins] {
        set cell [get_cells -of_objects $clock_pin]
        set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
        set registers [sram_port_registers $clock_pin]
        set leads {}
        foreach corner {ss ff} {
            set own [late_arrival_of $clock_pin clk $corner]
            set arrivals [lmap pin $registers {late_arrival_of $pin clk $corner}]
            lappend leads [expr {[tcl::mathfunc::min {*}$arrivals] - $own}] [expr {[tcl::mathfunc::max {*}$arrivals] - $own}]
        }
        set ahead [expr {$latest - [late_arrival_of $clock_pin clk ss]}]
        set holds {}
        foreach scene {func_ff shift_ff} {
            lappend holds [worst_slack_text [find_timing_paths -to $inputs -path_delay min -scenes $scene \
                -group_path_count 1]]
        }
        set inside [expr {[lindex $leads 2] >= $::sram_lead_ff_min && $ahead <= $::sram_skew_ss_max}]
        if {!$inside} {
            incr outside
        }
        lappend lines [format "%-38s %6.1f %6.1f %6.1f %6.1f %6.1f %7s %7s  %s" \
            [string map {u_plane_write.g_bank bank u_org_path.u_ram.u_ram {original RAM}} [get_full_name $cell]] \
            {*}$leads $ahead {*}$holds [expr {$inside ? "in" : "OUTSIDE"}]]
    }
    lappend lines [format "%d of %d SRAMs in the window: lead at least %.1f ps at FF over the earliest port register, at most %.1f ps ahead of the latest flop (%.1f ps) at SS" \
        [expr {[llength [sram_clock_pins]] - $outside}] [llength [sram_clock_pins]] $::sram_lead_ff_min $::sram_skew_ss_max $latest]
    write_report_lines ${stage}_srams $lines
    return $outside
}
