# =============================================================================
# picture.tcl    Layout pictures from a stage's DEF
# =============================================================================

# Run in openroad with QT_QPA_PLATFORM=offscreen. PICTURE_STAGE names the
# stage (default 3_place) and PICTURE_WIDTH the width in pixels.

source [file join [file dirname [info script]] settings.tcl]

set build_dir  [file normalize $build_dir]
set stage      [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set width      [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set report     [file normalize $report_dir/${stage}_congestion.rpt]

load_lefs
read_def $build_dir/$stage.def

# The DEF carries no global routing, so the congestion map shows the gcells
# that the stage's own route reported over capacity, as markers.
set congestion [file exists $report]
if {$congestion} {
    odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $report
}

# Display controls work only inside the viewer, so the drawing runs there.
proc draw_pictures {} {
    global build_dir stage width congestion

    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    foreach layer {M8 M9 V7 V8 Pad} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false

    # Layout
    save_image -width $width $build_dir/$stage.png

    # Placement density
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    save_image -width $width $build_dir/${stage}_density.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false

    # Routing congestion
    if {$congestion} {
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::select_marker_category [[[ord::get_db] getChip] findMarkerCategory Congestion]
        save_image -width $width $build_dir/${stage}_congestion.png
    }
}

gui::show draw_pictures false
