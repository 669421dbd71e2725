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

set site_name     asap7sc7p5t
set rc_script     $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* *_ASAP7_75t_R}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set start_utilization  0.52
set aspect_ratio       0.5      ;# height over width, long axis west to east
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
set scan_chains_clk    8
set scan_chain_apb     8        ;# index of the chain on apb_clk
set port_buffer_cell   BUFx4_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set layer_adjustment   0.25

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

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}
