# Deliberate bad input: SLVT cells, hold buffers and a smaller core, each past its limit.
# ============================================================================
# cell_faults.tcl    Cell mix spoiled for the cell check's test
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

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

# Unconnected buffers under hold repair's names, a fifth of the cell area
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
}
set buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set count  [expr {int(ceil(0.2 * $area / ([$buffer getWidth] * [$buffer getHeight])))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $buffer hold[expr {900000 + $i}]
}

# The core loses its northern tenth
set core [$block getCoreArea]
$block setCoreArea [odb::Rect smaller_core [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMax] - [$core dy] / 10}]]

puts "cell fault: $swapped cells to SLVT, $count hold buffers, core cut by a tenth"
