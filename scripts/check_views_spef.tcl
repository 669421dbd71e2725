# ============================================================================
# check_views_spef.tcl    Parasitics of one corner held to the netlist
# ============================================================================

# The layout tool runs this once for each corner. The corner's file must
# name the design, and annotate every net that drives a load in the final
# netlist. With one RC model in the kit's extraction rules the SS and FF
# files must hold the same extraction; with more they must differ.

source flow/settings.tcl
set_thread_count 4

set views_dir $::env(VIEWS_DIR)
set corner    $::env(CORNER)
set spef      [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$views_dir/rdo_top_$corner.spef"}]
set rc_rules  $platform_dir/rcx_patterns.rules

set verdicts {}
proc verdict {check faults summary} {
    set total [llength $faults]
    if {$total > 12} {
        set faults [concat [lrange $faults 0 11] [list "[expr {$total - 12}] more"]]
    }
    lappend ::verdicts [list $check $faults $summary]
}

if {![file exists $spef]} {
    error "no parasitics $spef"
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

set faults {}
set header [dict create]
set channel [open $spef]
while {[gets $channel line] >= 0 && ![string match "*NAME_MAP*" $line]} {
    if {[regexp {^\*(DESIGN|T_UNIT|C_UNIT|R_UNIT)\s+(.*)$} $line -> key value]} {
        dict set header $key [string trim $value \"]
    }
}
close $channel
if {![dict exists $header DESIGN] || [dict get $header DESIGN] ne $design_top} {
    lappend faults "design [expr {[dict exists $header DESIGN] ? [dict get $header DESIGN] : {not named}}], not $design_top"
}
foreach key {T_UNIT C_UNIT R_UNIT} {
    if {![dict exists $header $key]} {
        lappend faults "no *$key"
    }
}
verdict header $faults [join [lmap {key value} $header {format "%s %s" $key $value}] {, }]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
    read_liberty $lib
}
read_verilog $views_dir/rdo_top.v
link_design $design_top
read_spef $spef

# Drivers without parasitics pass only where their net has no load, as on
# the unused read data bits of the SRAMs.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set faults {}
set unloaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        lappend faults "unannotated driver $name is not in the netlist"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads > 0} {
        lappend faults "$name has no parasitics, with $loads loads on its net"
    } else {
        incr unloaded
    }
}
verdict annotation $faults "every driver with a load annotated, $unloaded drivers without a load"

# ----------------------------------------------------------------------------
# RC corners
# ----------------------------------------------------------------------------

proc same_contents {first second} {
    if {[file size $first] != [file size $second]} {
        return 0
    }
    set a [open $first rb]
    set b [open $second rb]
    set same 1
    while {$same && ![eof $a]} {
        set same [expr {[read $a 4194304] eq [read $b 4194304]}]
    }
    close $a
    close $b
    return $same
}

set channel [open $rc_rules]
set model_count [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
close $channel

set faults {}
set others {}
foreach other {ss ff} {
    if {$other ne $corner} {
        lappend others $views_dir/rdo_top_$other.spef
    }
}
foreach other $others {
    if {![file exists $other]} {
        lappend faults "no parasitics $other"
        continue
    }
    set same [same_contents $spef $other]
    if {$model_count == 1 && !$same} {
        lappend faults "[file tail $spef] and [file tail $other] differ, though the rules hold one RC model"
    } elseif {$model_count > 1 && $same} {
        lappend faults "[file tail $spef] and [file tail $other] are the same, though the rules hold $model_count RC models"
    }
}
if {$model_count == 1} {
    set summary "NOTE the kit's rules ([file tail $rc_rules]) hold one RC corner only:\
        SS and FF hold the same extraction, with no maximum or minimum RC"
} else {
    set summary "$model_count RC models in [file tail $rc_rules]"
}
verdict rc-corners $faults $summary

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failed 0
puts "Parasitics $spef at [string toupper $corner]"
foreach entry $verdicts {
    lassign $entry check faults summary
    if {[llength $faults]} {
        incr failed
        puts [format "FAIL  %-11s %s" $check $summary]
        foreach fault $faults {
            puts "        $fault"
        }
    } else {
        puts [format "PASS  %-11s %s" $check $summary]
    }
}
puts "spef view $corner: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
