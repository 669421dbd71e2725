# ============================================================================
# spare_faults.tcl    Spare cells spoiled for the spare cell check
# ============================================================================

foreach name {SPARE_DB FAULT BAD_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare fault: $name is not set"
    }
}
if {![file isfile $::env(SPARE_DB)]} {
    error "spare fault: $::env(SPARE_DB) not found"
}
read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set fault $::env(FAULT)

# The database refuses to change a dont_touch cell or net, so each change
# clears the mark and restores it after.
proc untouched {objects script} {
    set held [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects mark $held {
        $object setDoNotTouch $mark
    }
}

proc spares_of {pattern} {
    return [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] "^spare_\[0-9\]+_$pattern\$"]
}

proc first_spare {pattern} {
    set names [spares_of $pattern]
    if {[llength $names] == 0} {
        error "spare fault: no spare matches $pattern"
    }
    return [[ord::get_db_block] findInst [lindex $names 0]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
                  && ![string match spare_* [$inst getName]]}]
}

# Input of a combinational logic cell on a net free of dont_touch
proc logic_input {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_logic $inst] || [[$inst getMaster] isSequential]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
                return $iterm
            }
        }
    }
    error "spare fault: no logic cell input found"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc lift_pin {iterm} {
    set held [list [$iterm getInst]]
    if {[$iterm getNet] ne "NULL"} {
        lappend held [$iterm getNet]
    }
    untouched $held {
        $iterm disconnect
    }
}

proc move_pin {iterm net} {
    lift_pin $iterm
    untouched [list [$iterm getInst] $net] {
        $iterm connect $net
    }
}

switch -- $fault {
    missing {
        set inst [first_spare {nand2_1}]
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lift_pin $iterm
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        puts "spare fault missing: $name removed, its pair nand2_0 kept"
    }
    master {
        set inst [first_spare and2]
        set master [$db findMaster AND2x4_ASAP7_75t_L]
        untouched [list $inst] {
            if {![$inst swapMaster $master]} {
                error "spare fault: [$inst getName] keeps its master"
            }
        }
        puts "spare fault master: [$inst getName] is AND2x4_ASAP7_75t_L"
    }
    unplaced {
        set inst [first_spare {inv_1}]
        untouched [list $inst] {
            $inst setPlacementStatus UNPLACED
        }
        puts "spare fault unplaced: [$inst getName] unplaced, its pair inv_0 kept"
    }
    dont_touch {
        set inst [first_spare xor2]
        $inst setDoNotTouch 0
        puts "spare fault dont_touch: [$inst getName] lost dont_touch"
    }
    input {
        set functional [[logic_input] getNet]
        set inst [first_spare aoi22]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                move_pin $iterm $functional
                break
            }
        }
        puts "spare fault input: [pin_name $iterm] on [$functional getName]"
    }
    clock {
        set gate ""
        foreach inst [$block getInsts] {
            if {[regexp {^ICG} [[$inst getMaster] getName]]} {
                set gate $inst
                break
            }
        }
        if {$gate eq "" || [[$gate findITerm GCLK] getNet] eq "NULL"} {
            error "spare fault: no clock gate with a gated clock net"
        }
        set gated [[$gate findITerm GCLK] getNet]
        set flop [first_spare flop]
        move_pin [$flop findITerm CLK] $gated
        puts "spare fault clock: [$flop getName]/CLK on gated clock [$gated getName]"
    }
    output {
        set inst [first_spare or2]
        set out [$inst findITerm Y]
        set net [$out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_load]
            untouched [list $inst] {
                $out connect $net
            }
        }
        set load [logic_input]
        move_pin $load $net
        puts "spare fault output: [pin_name $out] drives [pin_name $load]"
    }
    tie {
        set tie [first_spare tiehi]
        set net [[$tie findITerm H] getNet]
        set load [logic_input]
        move_pin $load $net
        puts "spare fault tie: [$tie getName] drives [pin_name $load]"
    }
    coverage {
        # xor2 spares of the west third gather on the one nearest the centre
        set die [$block getDieArea]
        set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
        set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
        set west [expr {[$die xMin] + [$die dx] / 3}]
        set spares [lmap name [spares_of xor2] {$block findInst $name}]
        set target [lindex [lsort -integer -index 0 [lmap inst $spares {
            lassign [$inst getLocation] x y
            list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y
        }]] 0]
        set moved 0
        foreach inst $spares {
            if {[lindex [$inst getLocation] 0] < $west} {
                untouched [list $inst] {
                    $inst setLocation [lindex $target 1] [lindex $target 2]
                }
                incr moved
            }
        }
        puts "spare fault coverage: $moved xor2 spares west of [expr {$west / double($dbu)}] um moved near the centre"
    }
    default {
        error "spare fault: $fault is none of missing master unplaced dont_touch input clock output tie coverage"
    }
}

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
