# =============================================================================
# views.tcl    Hand-off views of the final layout
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Layout and netlists
# -----------------------------------------------------------------------------

# Contents are copied, so that the views hold files even where the build
# folder holds links.
proc copy_file {source target} {
    set input  [open $source rb]
    set output [open $target wb]
    fcopy $input $output
    close $input
    close $output
}

copy_file $build_dir/6_final.gds $views_dir/rdo_top.gds
copy_file $build_dir/6_final.v   $views_dir/rdo_top.v

# The supply netlist keeps the taps, fill and decaps, which the plain netlist
# leaves out, because they stand in the layout on both supplies.
write_verilog -include_pwr_gnd $views_dir/rdo_top.pg.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# RC model of the extraction rules for each corner. The kit's rules hold one
# model, with no maximum or minimum RC, so both corners take that one
# extraction and their files are the same.
set rc_rules  $platform_dir/rcx_patterns.rules
set rc_models {ss 0 ff 0}

set channel [open $rc_rules]
set model_count [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
close $channel
set extracted {}
foreach {corner index} $rc_models {
    if {$index >= $model_count} {
        error "$rc_rules holds $model_count RC models, so there is no model $index for $corner"
    }
    if {![dict exists $extracted $index]} {
        define_process_corner -ext_model_index $index $corner
        extract_parasitics -ext_model_file $rc_rules
        write_spef $views_dir/rdo_top_$corner.spef
        dict set extracted $index $views_dir/rdo_top_$corner.spef
    } else {
        copy_file [dict get $extracted $index] $views_dir/rdo_top_$corner.spef
    }
}
puts "Parasitics       $model_count RC model in $rc_rules, models by corner: $rc_models"

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The supply pins are the M8 and M9 straps, where the SoC grid lands, cut to
# the outline. The grid's own pins, stubs at the die edge on M1, M2, M6 and
# M8 and the M9 straps, are replaced.
set supply_pin_layers {M8 M9}
foreach net_name [list $supply_net $ground_net] {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set count [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [$sbox getTechLayer]
            if {[$layer getName] ni $supply_pin_layers} {
                continue
            }
            odb::dbBox_create $bpin $layer \
                [expr {max([$sbox xMin], [$die xMin])}] [expr {max([$sbox yMin], [$die yMin])}] \
                [expr {min([$sbox xMax], [$die xMax])}] [expr {min([$sbox yMax], [$die yMax])}]
            dict incr count [$layer getName]
        }
    }
    $bpin setPlacementStatus FIRM
    puts "Supply pins      $net_name: [join [lmap {layer number} $count {list $number on $layer}] {, }] straps"
}

write_abstract_lef $views_dir/rdo_top.full.lef

# Obstructions are kept on M1 to M7 only, cut to the outline. The abstract
# writer also blocks the implant layers and the M8 and M9 straps, where the
# SoC grid must reach the supply pins. Its merged shapes also cover the
# signal pins, so each pin is cut free with the layer's spacing around it.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set tech [[ord::get_db] getTech]

set input [open $views_dir/rdo_top.full.lef]
set head  {}
set tail  {}
set part  head
set obstructions [dict create]
while {[gets $input line] >= 0} {
    if {$part eq "head" && [regexp {^  OBS\s*$} $line]} {
        set part obs
    } elseif {$part eq "obs" && [regexp {^  END\s*$} $line]} {
        set part tail
    } elseif {$part eq "obs"} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            continue
        }
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            continue
        }
        error "unread line in the obstructions of the abstract: $line"
    } else {
        lappend $part $line
    }
}
close $input

set holes [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set space [$layer getSpacing]
            dict lappend holes [$layer getName] [odb::newSetFromRect \
                [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        }
    }
}

set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set output  [open $views_dir/rdo_top.lef w]
puts $output [join $head \n]
puts $output "  OBS"
set kept [dict create]
foreach layer $obstruction_layers {
    if {![dict exists $obstructions $layer]} {
        continue
    }
    set shapes [odb::andSet [odb::orSets [lmap box [dict get $obstructions $layer] {odb::newSetFromRect {*}$box}]] $outline]
    if {[dict exists $holes $layer]} {
        set shapes [odb::subtractSet $shapes [odb::orSets [dict get $holes $layer]]]
    }
    puts $output "    LAYER $layer ;"
    foreach rect [odb::getRectangles $shapes] {
        puts $output [format "      RECT %.3f %.3f %.3f %.3f ;" \
            [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
            [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
        dict incr kept $layer
    }
}
puts $output "  END"
puts $output [join $tail \n]
close $output
file delete $views_dir/rdo_top.full.lef
puts "Abstract         $views_dir/rdo_top.lef, obstructions [join [lmap {layer number} $kept {list $number on $layer}] {, }]"

# -----------------------------------------------------------------------------
# Notes
# -----------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr macros [[$inst getMaster] getName]
    }
}
set macro_count [tcl::mathop::+ {*}[dict values $macros]]
set macro_list  [join [lmap {name number} $macros {list $number $name}] ", "]

set channel [open $views_dir/README.txt w]
puts $channel "Hand-off views of rdo_top, written by flow/views.tcl, flow/views_sdc.tcl and"
puts $channel "flow/views_liberty.tcl from the final layout in $build_dir."
puts $channel ""
puts $channel "rdo_top.gds          Final layout. The $macro_count SRAM macros ($macro_list)"
puts $channel "                     are black boxes: empty cells at their places, whose"
puts $channel "                     outline and pins are those of their LEF."
puts $channel "rdo_top.lef          Abstract: outline, signal pins, M1 to M7 obstructions,"
puts $channel "                     VDD and VSS pins on the M8 and M9 straps."
puts $channel "rdo_top.v            Final netlist, without taps, fill and decaps."
puts $channel "rdo_top.pg.v         Netlist with supply pins for LVS, all cells of the layout."
puts $channel "rdo_top_ss.spef      Parasitics for SS, rdo_top_ff.spef for FF. The kit's"
puts $channel "rdo_top_ff.spef      extraction rules hold one RC corner only, with no maximum"
puts $channel "                     or minimum RC, so both files hold that one extraction."
puts $channel "rdo_top_func.sdc     Stand-alone constraints of each mode, in ps and fF."
puts $channel "rdo_top_shift.sdc"
puts $channel "rdo_top_ss.lib       Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),"
puts $channel "rdo_top_ff.lib       each from a session with that corner's libraries alone."
puts $channel "rdo_top_func_model.sdc"
puts $channel "                     Constraints of the models: rdo_top_func.sdc without a"
puts $channel "                     driving cell on the clock ports. The models' checks"
puts $channel "                     hold the functional derates, their delays none: these"
puts $channel "                     take the SoC's cell derate. Neither holds uncertainty."
close $channel
