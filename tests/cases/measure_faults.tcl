# ============================================================================
# measure_faults.tcl    Hold cell goals missed by the least step
# ============================================================================

set block [ord::get_db_block]

# Marked as hold repair marks the cells it inserts
proc mark_hold_cell {inst} {
    odb::dbBoolProperty_create $inst hold_repair 1
    set ::hold_area [expr {$::hold_area + [master_area [$inst getMaster]]}]
}

# Hold cells and free cells by class
set hold_counts [dict create]
set hold_area 0.0
set free_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
        continue
    }
    set class [lindex [hold_class $inst] 0]
    if {[is_hold_cell $inst]} {
        dict incr hold_counts $class
        set hold_area [expr {$hold_area + [master_area $master]}]
    } else {
        dict lappend free_cells $class $inst
    }
}

# SRAM input class one cell past its goal. The scan input class is left to
# pass, because far fewer cells than its goal reach scan inputs alone.
set sram_cells [expr {[dict exists $hold_counts "SRAM input"] ? [dict get $hold_counts "SRAM input"] : 0}]
set needed [expr {$sram_hold_cells_max + 1 - $sram_cells}]
set candidates [expr {[dict exists $free_cells "SRAM input"] ? [dict get $free_cells "SRAM input"] : {}}]
if {$needed <= 0 || [llength $candidates] < $needed} {
    error "measure fault: $sram_cells SRAM input hold cells and [llength $candidates] free cells of that class,\
        goal at most $sram_hold_cells_max"
}
foreach inst [lrange $candidates 0 [expr {$needed - 1}]] {
    mark_hold_cell $inst
}
incr sram_cells $needed
puts "measure fault: $needed cells that reach SRAM inputs alone marked, SRAM input class $sram_cells hold cells,\
    goal at most $sram_hold_cells_max"

# Hold cell area just past its goal, with combinational cells of classes
# without a goal. Functional D cells are left out, since section 6 times
# each of their endpoints again. The area is judged to one decimal, so
# 0.06 um2 past the goal is aimed at.
set floor [expr {$hold_area_max + 0.06}]
# A layout already past the goal, with the goal listed as pending, keeps
# its area, and the SRAM input class alone is spoiled.
set fault_goals [dict create "SRAM input class" $sram_cells]
if {$hold_area >= $floor} {
    puts [format "measure fault: hold cell area %.1f um2, past its goal of %.1f um2 already, left as it is" \
        $hold_area $hold_area_max]
} else {
    set candidates {}
    foreach class {"output port" other mixed} {
        if {[dict exists $free_cells $class]} {
            foreach inst [dict get $free_cells $class] {
                if {![regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
                    lappend candidates $inst
                }
            }
        }
    }
    set marked 0
    set left {}
    foreach inst $candidates {
        if {$hold_area + [master_area [$inst getMaster]] < $floor} {
            mark_hold_cell $inst
            incr marked
        } else {
            lappend left [list $inst [master_area [$inst getMaster]]]
        }
    }

    # The smallest cell left steps over the floor.
    set step ""
    foreach entry [lsort -real -index 1 $left] {
        if {$hold_area + [lindex $entry 1] >= $floor} {
            set step [lindex $entry 0]
            break
        }
    }
    if {$step eq ""} {
        error "measure fault: hold cell area [format %.2f $hold_area] um2 with every free cell marked, goal $hold_area_max um2"
    }
    mark_hold_cell $step
    incr marked
    puts [format "measure fault: %d more cells marked, hold cell area %.1f um2 (%.3f), goal at most %.1f" \
        $marked $hold_area $hold_area $hold_area_max]
    dict set fault_goals "hold cell area" [format %.1f $hold_area]
}


