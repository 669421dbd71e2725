# ============================================================================
# cell_faults.tcl    Cell mix spoiled for the cell check's test
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Every combinational LVT cell with an SLVT twin becomes SLVT
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
        continue
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}

# Signal nets driven by one standard cell, without ports, with their loads
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
            || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    # Loads on cells kept untouched, the clock tree's among them, cannot move.
    set loads {}
    set kept 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {[[$iterm getInst] isDoNotTouch]} {
                set kept 1
            }
        }
    }
    if {[llength $loads] > 0 && !$kept} {
        lappend nets [list $net $driver $loads]
    }
}

# One cell after the net's driver takes over all its loads
proc insert_after {entry master name} {
    lassign $entry net driver loads
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set out  [odb::dbNet_create $block ${name}_out]
    lassign [$driver getAvgXY] ok x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    foreach load $loads {
        $load disconnect
        $load connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    return $inst
}

# Hold cells as the check counts them: delay cells, and cells that hold
# repair marked
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^HB[1-4]xp67_} [$master getName]]
            || [odb::dbBoolProperty_find $inst hold_repair] ne "NULL"} {
        set hold_area [expr {$hold_area + [master_area $master]}]
    }
}

# Buffers that hold repair would have marked, on the first nets
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set marked 200
for {set i 0} {$i < $marked} {incr i} {
    set inst [insert_after [lindex $nets $i] $buffer hold_fault_buffer$i]
    odb::dbBoolProperty_create $inst hold_repair 1
    set cell_area [expr {$cell_area + [master_area $buffer]}]
    set hold_area [expr {$hold_area + [master_area $buffer]}]
}

# Delay cells on the next nets, until hold cells are 12% of the cell area
set delay [$db findMaster HB4xp67_ASAP7_75t_L]
set area  [master_area $delay]
set count [expr {max(1, int(ceil((0.12 * $cell_area - $hold_area) / (0.88 * $area))))}]
if {$marked + $count > [llength $nets]} {
    error "cell fault: $count delay cells wanted, [llength $nets] nets at hand"
}
for {set i 0} {$i < $count} {incr i} {
    insert_after [lindex $nets [expr {$marked + $i}]] $delay hold_fault_delay$i
}

# The die and the core lose their northern tenth
foreach {get set} {getDieArea setDieArea getCoreArea setCoreArea} {
    set box [$block $get]
    set smaller [odb::Rect]
    $smaller init [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - [$box dy] / 10}]
    $block $set $smaller
}

puts "cell fault: $swapped cells to SLVT, $marked marked buffers and $count delay cells\
    inserted, die cut by a tenth"
