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
set port_buffer_cell   BUFx4_ASAP7_75t_L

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

# Each SRAM clock pin gets its own driver, tapped from the tree so that the
# pin is clocked ahead of the bank's own port registers. The lead is aimed at
# FF, where SRAM input hold binds (21 ps needed, 25 planned), and bounded at
# SS, where it adds to the spread of the flops in the skew across flops and
# SRAM pins. With 62 ps allowed at SS the two summed to 76 ps against the
# limit of 80. The SS aim only ranks the taps.
set sram_clock_buffer  BUFx6f_ASAP7_75t_L
set sram_feed_buffer   BUFx4_ASAP7_75t_L
set sram_clock_lead    25.0     ;# ps at FF
set sram_lead_range    {21.0 30.0}
set sram_lead_ss_max   42.0     ;# ps
set sram_ss_aim        38.0     ;# ps
set sram_tap_reach     {90.0 140.0}   ;# um along x and y, first and widened

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

set setup_margin       5.0      ;# ps
set hold_margin        5.0      ;# ps
set hold_buffer_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set max_hold_percent   10.0     ;# of standard cell area
set max_slvt_percent   35.0     ;# of cells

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

proc open_stage {stage} {
    load_libraries
    read_db $::build_dir/$stage.odb
}

# Both modes at both corners, for the clock tree and timing repair. The
# constraints are read again by read_modes once the tree stands.
set scenes {func_ss func_ff shift_ss shift_ff}

proc open_stage_scenes {stage} {
    foreach lib [concat $::slow_libs $::fast_libs] {
        read_liberty $lib
    }
    read_db $::build_dir/$stage.odb
    read_modes
    foreach mode {func shift} {
        define_scene ${mode}_ss -mode $mode -liberty $::slow_libs
        define_scene ${mode}_ff -mode $mode -liberty $::fast_libs
    }
}

proc read_modes {} {
    read_sdc -mode func  $::sdc_func
    read_sdc -mode shift $::sdc_shift
}

# Worst slack, total negative slack and failing endpoints of every scene,
# printed and written to reports/STAGE_timing.txt.
proc report_scene_timing {stage} {
    set lines [list [format "%-10s %-6s %10s %12s %8s" Scene Check "WNS ps" "TNS ps" Failing]]
    foreach scene $::scenes {
        foreach {delay check} {max setup min hold} {
            set worst 1e9
            foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
                set worst [expr {min($worst, [get_property $end slack])}]
            }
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
# by query.
proc repair_hold {margin} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    unset_dont_use $::hold_buffer_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::max_hold_percent
    set_dont_use $::hold_buffer_cells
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

proc pad_dense_cells {} {
    set_placement_padding -masters [get_lib_cells $::padded_cells] -left 1 -right 1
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
# SRAM clock pins, apart and together, and the flops of apb_clk.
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
        }
    }
    foreach line $lines {
        puts "Clock            $line"
    }
    return $lines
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
