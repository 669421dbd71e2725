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
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # Cells and macros without wiring, power grid or fill
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false

    # Highlight group, name and colour of each unit. The colours are the
    # viewer's own for highlight groups 0 to 7 and are repeated in the legend.
    # Glue logic, repair buffers and the clock tree stay grey.
    set units {
        g_lane         {0  lanes          #00ff00}
        u_read_xbar    {1  crossbar       #ffff00}
        u_plane_write  {2  {plane write}  #00ffff}
        u_scheduler    {3  scheduler      #ff00ff}
        u_arbiter      {4  arbiter        #ff0000}
        u_cand_ingest  {5  ingest         #008000}
        u_rate         {6  rate           #800080}
        u_org_path     {7  original       #0000ff}
    }

    # Units in colour, macros by name
    set block  [ord::get_db_block]
    set lane_x {}
    set lane_y {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set box  [$inst getBBox]
        set x    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[[$inst getMaster] isBlock]} {
            set text ORG
            if {[regexp {g_bank\\?\[([0-9]+)} $name -> bank]} {
                set text B$bank
            }
            gui::add_label $x $y $text center white 8 ""
            continue
        }
        if {![regexp {^[^.\\]+} $name prefix] || ![dict exists $units $prefix]} {
            continue
        }
        gui::highlight_inst $name [lindex [dict get $units $prefix] 0]
        if {[regexp {^g_lane\\?\[([0-9]+)} $name -> lane]} {
            dict lappend lane_x $lane $x
            dict lappend lane_y $lane $y
        }
    }

    # Lane numbers at their centres
    dict for {lane xs} $lane_x {
        set ys [dict get $lane_y $lane]
        set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        gui::add_label $x $y L$lane center black 8 ""
    }

    # Spare groups, marked at their low tie cell
    foreach inst [$block getInsts] {
        if {[string match spare_*_tielo [$inst getName]]} {
            set box [$inst getBBox]
            gui::add_label [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                "+" center white 8 ""
        }
    }

    # Legend under the die. Labels keep a fixed size in pixels, and the
    # entries are spaced at about 6 pixels a character.
    set die    [$block getDieArea]
    set left   [expr {[ord::dbu_to_microns [$die xMin]] - 8}]
    set bottom [expr {[ord::dbu_to_microns [$die yMin]] - 14}]
    set right  [expr {[ord::dbu_to_microns [$die xMax]] + 8}]
    set top    [expr {[ord::dbu_to_microns [$die yMax]] + 8}]
    set char   [expr {6.0 * ($right - $left) / $width}]
    set x      [expr {$left + 8}]
    foreach {prefix unit} $units {
        lassign $unit group text color
        gui::add_label $x [expr {$bottom + 7}] $text "left center" $color 8 ""
        set x [expr {$x + $char * ([string length $text] + 3)}]
    }
    gui::add_label $x [expr {$bottom + 7}] other "left center" #a0a0a4 8 ""
    set x [expr {$x + $char * 7}]
    gui::add_label $x [expr {$bottom + 7}] "+ spares" "left center" white 8 ""

    # Layout
    save_image -area [list $left $bottom $right $top] -width $width $build_dir/$stage.png
    gui::clear_highlights -1
    gui::clear_labels

    # Placement density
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
