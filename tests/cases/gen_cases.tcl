#!/usr/bin/env tclsh
# ============================================================================
# gen_cases.tcl    Directed candidate lists and their expected decisions
# ============================================================================

# Expected decisions are worked out here from the interface datasheet, apart
# from the SystemVerilog model, so that the testbench checks the model against
# them before the RTL.

set here   [file dirname [file normalize [info script]]]
set output [file join $here rdo_cases.sv]

# ============================================================================
# Test data patterns (the testbench builds the same samples)
# ============================================================================

proc hash32 {a b c d} {
    set h [expr {($a * 0x9E3779B1 + $b * 0x85EBCA77 + $c * 0xC2B2AE3D + $d * 0x27D4EB2F + 0x165667B1) & 0xFFFFFFFF}]
    set h [expr {$h ^ ($h >> 15)}]
    set h [expr {($h * 0x2C1B3C6D) & 0xFFFFFFFF}]
    set h [expr {$h ^ ($h >> 12)}]
    set h [expr {($h * 0x297A2D39) & 0xFFFFFFFF}]
    return [expr {$h ^ ($h >> 15)}]
}

proc image {seed row column} {
    return [expr {([hash32 $seed 0 [expr {$row >> 2}] [expr {$column >> 2}]] & 511) + (($row * 9 + $column * 13) & 63) + 200}]
}

proc hadamard_sign {row column} {
    set bits [expr {($row & 3) & ($column & 3)}]
    return [expr {($bits == 1 || $bits == 2) ? -1 : 1}]
}

# Pattern 6 predicts the originals exactly at one (bank, ox, oy), its probe,
# which the seed selects, and every other sample is random. Any change of a
# probed sample above bit 2 moves its prediction and raises that SATD from 0.
proc probe_place {seed} {
    return [list [expr {$seed % 19}] [expr {($seed / 19) % 17}] [expr {($seed / 323) % 17}]]
}

proc probe_seed {base bank ox oy} {
    return [expr {(($base * 17 + $oy) * 17 + $ox) * 19 + $bank}]
}

# Stored plane sample as a signed value
proc plane_value {pattern seed bank row column} {
    switch $pattern {
        0 {
            set v [expr {[hash32 $seed [expr {$bank + 1}] $row $column] & 0xFFFF}]
        }
        1 {
            set x [image $seed [expr {$row + (($bank >> 2) & 3)}] [expr {$column + ($bank & 3)}]]
            set v [expr {16 * $x - 8192 + ([hash32 $seed [expr {$bank + 1}] $row $column] & 31) - 16}]
        }
        2 {
            set v [expr {[hadamard_sign $row $column] < 0 ? 8176 : -8192}]
        }
        3 {
            set h [hash32 $seed [expr {$bank + 1}] $row $column]
            if {($column * 3 + $row * 5 + $bank + $seed) % 11 < 5} {
                set v [lindex {8176 8183 8184 25100 32767} [expr {$h % 5}]]
            } else {
                set v [lindex {-8192 -8200 -8201 -25100 -32768} [expr {$h % 5}]]
            }
        }
        4 {
            set v [expr {~[plane_value 1 $seed $bank $row $column]}]
        }
        5 {
            set x [image $seed $row $column]
            set v [expr {16 * $x - 8192 + ([hash32 $seed 1 $row $column] & 31) - 16}]
        }
        6 {
            lassign [probe_place $seed] probe_bank probe_ox probe_oy
            set h [hash32 $seed [expr {$bank + 1}] $row $column]
            set r [expr {$row - $probe_oy}]
            set c [expr {$column - $probe_ox}]
            if {$bank == $probe_bank && $r >= 0 && $r < 16 && $c >= 0 && $c < 16} {
                set v [expr {16 * [org_value 6 $seed $r $c] - 8200 + ($h & 15)}]
            } else {
                set v [expr {16 * ($h & 1023) - 8200 + (($h >> 10) & 15)}]
            }
        }
    }
    if {$v >= 32768} {
        set v [expr {$v - 65536}]
    }
    return $v
}

proc org_value {pattern seed row column} {
    switch $pattern {
        0 - 6 {
            return [expr {[hash32 $seed 77 $row $column] & 1023}]
        }
        1 - 5 {
            return [expr {[image $seed [expr {$row + 8}] [expr {$column + 8}]] + ([hash32 $seed 99 $row $column] & 15) - 8}]
        }
        2 {
            return [expr {[hadamard_sign $row $column] > 0 ? 1023 : 0}]
        }
        3 {
            return [expr {(($row + 2 * $column + $seed) % 7 < 3) ? 1023 : 0}]
        }
        4 {
            return [expr {1023 - [org_value 1 $seed $row $column]}]
        }
    }
}

# ============================================================================
# Rate, distortion and choice
# ============================================================================

proc signed16 {v} {
    set v [expr {$v & 0xFFFF}]
    return [expr {$v >= 32768 ? $v - 65536 : $v}]
}

proc amvr_round {v s} {
    if {$s == 0} {
        return $v
    }
    # H.266 clause 8.5.2.14: a half-way value rounds toward zero
    set offset [expr {(1 << ($s - 1)) - ($v >= 0)}]
    return [expr {(($v + $offset) >> $s) << $s}]
}

proc golomb {d} {
    if {$d == 0} {
        return 1
    }
    set m [expr {abs($d)}]
    set log 0
    while {$m > 1} {
        set m [expr {$m >> 1}]
        incr log
    }
    return [expr {3 + 2 * $log}]
}

proc prediction {v} {
    set p [expr {($v + 8200) >> 4}]
    return [expr {$p < 0 ? 0 : ($p > 1023 ? 1023 : $p)}]
}

# SATD of one evaluation, summing |H D H| over the sixteen 4x4 blocks
proc satd {pattern seed bank ox oy} {
    set H {{1 1 1 1} {1 -1 1 -1} {1 1 -1 -1} {1 -1 -1 1}}
    set total 0
    for {set by 0} {$by < 16} {incr by 4} {
        for {set bx 0} {$bx < 16} {incr bx 4} {
            set D {}
            for {set j 0} {$j < 4} {incr j} {
                set line {}
                for {set i 0} {$i < 4} {incr i} {
                    set o [org_value $pattern $seed [expr {$by + $j}] [expr {$bx + $i}]]
                    set p [prediction [plane_value $pattern $seed $bank [expr {$oy + $by + $j}] [expr {$ox + $bx + $i}]]]
                    lappend line [expr {$o - $p}]
                }
                lappend D $line
            }
            for {set u 0} {$u < 4} {incr u} {
                for {set v 0} {$v < 4} {incr v} {
                    set t 0
                    for {set j 0} {$j < 4} {incr j} {
                        for {set i 0} {$i < 4} {incr i} {
                            set t [expr {$t + [lindex $H $u $j] * [lindex $D $j $i] * [lindex $H $i $v]}]
                        }
                    }
                    incr total [expr {abs($t)}]
                }
            }
        }
    }
    return $total
}

# Candidate description: {m INDEX MVX MVY ?HPEL?} or {a PRECISION MVX MVY ?EXTRA?}
proc candidate_word {c} {
    set kind [lindex $c 0]
    set mvx  [expr {[lindex $c 2] & 0xFFFF}]
    set mvy  [expr {[lindex $c 3] & 0xFFFF}]
    set flag [expr {[llength $c] > 4 ? [lindex $c 4] : 0}]
    if {$kind eq "m"} {
        return [expr {$mvx | ($mvy << 16) | ([lindex $c 1] << 33) | ($flag << 36)}]
    }
    # an AMVP extra value sets the ignored bits 35, 36 and 37 to 63
    set word [expr {$mvx | ($mvy << 16) | (1 << 32) | ([lindex $c 1] << 33)}]
    if {$flag} {
        set word [expr {$word | (1 << 35) | (1 << 36) | (0x5A5A5A5 << 37)}]
    }
    return $word
}

# Expected result of one case as a dict: decision, batches, evaluations, skipped
proc expected {case lanes} {
    set ctrl   [dict get $case ctrl]
    set lambda [dict get $case lambda]
    set merge_enable [expr {$ctrl & 1}]
    set max_merge    [expr {($ctrl >> 8) & 7}]
    set tag    [dict get $case tag]
    set wx     [dict get $case wx]
    set wy     [dict get $case wy]
    set pred   [dict get $case pred]
    set cands  [dict get $case cands]
    set pattern [dict get $case pattern]
    set seed   [dict get $case seed]

    set framing 0
    set partial 0
    if {[dict get $case cand_beats] >= 0} {
        set cands {}
        set framing 1
    }
    if {[llength $cands] > 16} {
        set cands [lrange $cands 0 15]
        set framing 1
    }
    if {[dict get $case org_beats] != 16 || [dict get $case plane_beats] != 608} {
        set framing 1
        set partial 1
    }

    set skipped 0
    set evaluations {}
    set best -1
    set best_cost 0
    set index 0
    foreach c $cands {
        set kind [lindex $c 0]
        set sel  [lindex $c 1]
        set mvx  [signed16 [lindex $c 2]]
        set mvy  [signed16 [lindex $c 3]]
        set flag [expr {[llength $c] > 4 ? [lindex $c 4] : 0}]

        # exclusion
        if {$kind eq "m"} {
            set live [expr {$merge_enable && $sel < $max_merge}]
            set s 0
            set alt $flag
        } else {
            set live [expr {($ctrl >> (1 + $sel)) & 1}]
            set s [lindex {0 1 2 4} $sel]
            set alt [expr {$sel == 1}]
        }
        if {!$live} {
            incr index
            continue
        }

        # position and bank
        set mx [amvr_round $mvx $s]
        set my [amvr_round $mvy $s]
        set ox [expr {($mx >> 2) - $wx}]
        set oy [expr {($my >> 2) - $wy}]
        set fx [expr {$mx & 3}]
        set fy [expr {$my & 3}]
        set bank [expr {4 * $fy + $fx}]
        if {$alt} {
            switch "$fx$fy" {
                20 { set bank 16 }
                02 { set bank 17 }
                22 { set bank 18 }
            }
        }

        # bins
        set usable 1
        set predictor 0
        if {$kind eq "m"} {
            set last [expr {$max_merge - 1}]
            if {$last == 0} {
                set bins 1
            } elseif {$sel < $last} {
                set bins [expr {$sel + 2}]
            } else {
                set bins [expr {$last + 1}]
            }
        } else {
            set bins -1
            foreach j {0 1} {
                set qx [amvr_round [lindex $pred [expr {2 * $j}]] $s]
                set qy [amvr_round [lindex $pred [expr {2 * $j + 1}]] $s]
                set dx [expr {($mx - $qx) >> $s}]
                set dy [expr {($my - $qy) >> $s}]
                if {$sel > 0 && $dx == 0 && $dy == 0} {
                    continue
                }
                set amvr [lindex {1 2 3 3} $sel]
                if {$sel == 0 && $dx == 0 && $dy == 0} {
                    set amvr 0
                }
                set b [expr {2 + [golomb $dx] + [golomb $dy] + $amvr}]
                if {$bins < 0 || $b < $bins} {
                    set bins $b
                    set predictor $j
                }
            }
            set usable [expr {$bins >= 0}]
        }

        # an uncodable AMVP candidate is excluded, one outside the window skipped
        if {!$usable} {
            incr index
            continue
        }
        if {$ox < 0 || $ox > 16 || $oy < 0 || $oy > 16} {
            incr skipped
            incr index
            continue
        }
        set key [list $bank $ox $oy]
        if {[lsearch -exact $evaluations $key] < 0} {
            lappend evaluations $key
        }
        set cost [expr {[satd $pattern $seed $bank $ox $oy] + (($lambda * $bins) >> 8)}]
        if {$best < 0 || $cost < $best_cost} {
            set best $index
            set best_cost $cost
            set best_bins $bins
            set best_kind [expr {$kind eq "a"}]
            set best_sel  [expr {$kind eq "m" ? $sel : ($sel | ($predictor << 2))}]
        }
        incr index
    }

    # greedy batches over the evaluations in list order
    set left $evaluations
    set batches 0
    while {[llength $left] > 0} {
        incr batches
        set held {}
        set rest {}
        foreach e $left {
            set bank [lindex $e 0]
            if {[llength $held] < $lanes && [lsearch -exact $held $bank] < 0} {
                lappend held $bank
            } else {
                lappend rest $e
            }
        }
        set left $rest
    }
    set count [llength $evaluations]
    set conflict [expr {$batches > ($count + $lanes - 1) / $lanes}]

    if {$best < 0} {
        set word [expr {0x1FFFFF | (1 << 44)}]
    } else {
        set word [expr {$best_cost | ($best_bins << 21) | ($best << 36) | ($best_kind << 40) | ($best_sel << 41)}]
    }
    set word [expr {$word | ($tag << 28) | (($skipped > 0) << 45) | ($conflict << 46) | ($framing << 47)}]
    return [dict create decision $word batches $batches evaluations $count skipped $skipped cost $best_cost]
}

# ============================================================================
# Cases
# ============================================================================

set cases {}
set next_tag 0x10

# mv W O F: quarter-sample vector that lands at integer offset O, phase F
proc mv {w o f} {
    return [expr {4 * ($w + $o) + $f}]
}

proc add_case {group name args} {
    global cases next_tag
    set case [dict create group $group name $name ctrl 0x61F lambda 0x100 \
                  tag $next_tag wx -8 wy -8 pred {4 -8 -36 20} cands {} \
                  pattern 1 seed 1 org_beats 16 plane_beats 608 cand_beats -1 stall 0]
    foreach {key value} $args {
        dict set case $key $value
    }
    set next_tag [expr {($next_tag + 7) & 0xFF}]
    lappend cases $case
}

# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

# equal (bank, offset) share one evaluation and keep their own bins
add_case scheduler duplicates cands [list \
    [list m 0 [mv -8 3 1] [mv -8 5 2]] \
    [list m 1 [mv -8 3 1] [mv -8 5 2]] \
    [list a 0 [mv -8 3 1] [mv -8 5 2]] \
    [list m 2 [mv -8 3 1] [mv -8 5 2] 1] \
    [list m 3 [mv -8 6 2] [mv -8 6 0]] \
    [list m 4 [mv -8 6 2] [mv -8 6 0] 1] \
    [list a 1 [mv -8 6 2] [mv -8 6 0]] \
    [list m 0 [mv -8 3 1] [mv -8 5 2]]]

add_case scheduler bank0_two cands [list \
    [list a 3 [mv -8 4 0] [mv -8 4 0]] \
    [list a 2 [mv -8 9 0] [mv -8 3 0]] \
    [list m 0 [mv -8 2 1] [mv -8 7 0]] \
    [list m 1 [mv -8 5 1] [mv -8 1 1]] \
    [list m 2 [mv -8 11 2] [mv -8 12 2]]]

add_case scheduler bank0_three cands [list \
    [list a 3 [mv -8 4 0] [mv -8 12 0]] \
    [list a 2 [mv -8 9 0] [mv -8 3 0]] \
    [list m 0 0 0] \
    [list m 1 [mv -8 5 1] [mv -8 1 1]] \
    [list m 2 [mv -8 11 2] [mv -8 12 2]]]

set list {}
for {set i 0} {$i < 16} {incr i} {
    if {$i % 2} {
        lappend list [list a 0 [mv -8 $i 1] [mv -8 [expr {16 - $i}] 1]]
    } else {
        lappend list [list m [expr {$i % 6}] [mv -8 $i 1] [mv -8 [expr {16 - $i}] 1]]
    }
}
add_case scheduler one_bank cands $list

# merge 0 to 5 on banks 1, 2, 5, 6, 9, 13, AMVP on 7, 16, 0, 0
set r1_merges [list \
    [list m 0 [mv -8 7 1] [mv -8 9 0]] \
    [list m 1 [mv -8 3 2] [mv -8 8 0]] \
    [list m 2 [mv -8 10 1] [mv -8 6 1]] \
    [list m 3 [mv -8 5 2] [mv -8 11 1]] \
    [list m 4 [mv -8 9 1] [mv -8 4 2]] \
    [list m 5 [mv -8 12 1] [mv -8 2 3]]]
set r1_q [list a 0 [mv -8 6 3] [mv -8 7 1]]
set r1_h [list a 1 [mv -8 8 2] [mv -8 10 0]]
set r1_i [list a 2 [mv -8 13 0] [mv -8 5 0]]
set r1_f [list a 3 [mv -8 4 0] [mv -8 12 0]]
set r1_i_shared [list a 2 [mv -8 4 0] [mv -8 12 0]]
add_case scheduler r1_listed   cands [concat $r1_merges [list $r1_q $r1_h $r1_i $r1_f]]
add_case scheduler r1_shared   cands [concat $r1_merges [list $r1_q $r1_h $r1_i_shared $r1_f]]
add_case scheduler r1_ordered  cands [concat [list $r1_f $r1_i $r1_h $r1_q] $r1_merges]

# a batch passes over a held bank and fills from later evaluations
set list [list [list m 0 [mv -8 1 3] [mv -8 0 0]] [list m 1 [mv -8 2 3] [mv -8 0 0]] [list m 2 [mv -8 3 3] [mv -8 0 0]]]
foreach {fx fy} {0 1 1 1 2 1 3 1 0 2 1 2 2 2 3 2} {
    lappend list [list a 0 [mv -8 [expr {4 + $fx}] $fx] [mv -8 [expr {6 + $fy}] $fy]]
}
add_case scheduler deferral cands $list

# sixteen evaluations on sixteen banks, no conflict
set list {}
set i 0
foreach bank {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set fx [expr {$bank % 4}]
    set fy [expr {$bank / 4}]
    if {$bank == 0} {
        lappend list [list a 3 [mv -8 8 0] [mv -8 4 0]]
    } elseif {$i % 3 == 0} {
        lappend list [list m [expr {$i % 6}] [mv -8 [expr {$i % 17}] $fx] [mv -8 [expr {(3 * $i) % 17}] $fy]]
    } else {
        lappend list [list a 0 [mv -8 [expr {$i % 17}] $fx] [mv -8 [expr {(5 * $i) % 17}] $fy]]
    }
    incr i
}
add_case scheduler sixteen cands $list

# eight evaluations, two on one bank: one extra batch
set list {}
foreach bank {1 2 3 4 5 6 7 1} off {2 3 4 5 6 7 8 12} {
    lappend list [list a 0 [mv -8 $off [expr {$bank % 4}]] [mv -8 $off [expr {$bank / 4}]]]
}
add_case scheduler eight_conflict cands $list

# nine evaluations on nine banks: two batches without conflict
set list {}
foreach bank {1 2 3 4 5 6 7 8 9} off {2 3 4 5 6 7 8 9 10} {
    lappend list [list m [expr {$bank % 6}] [mv -8 $off [expr {$bank % 4}]] [mv -8 $off [expr {$bank / 4}]]]
}
add_case scheduler nine cands $list

# equal cost on two banks: the lower index wins, whatever the kind
add_case scheduler tie_merge_first pattern 5 pred [list [mv -8 4 3] [mv -8 4 1] -36 20] cands [list \
    [list m 2 [mv -8 4 3] [mv -8 4 0]] \
    [list a 0 [mv -8 4 3] [mv -8 4 1]]]
add_case scheduler tie_amvp_first pattern 5 pred [list [mv -8 4 3] [mv -8 4 1] -36 20] cands [list \
    [list a 0 [mv -8 4 3] [mv -8 4 1]] \
    [list m 2 [mv -8 4 3] [mv -8 4 0]]]

# exclusions and skips do not count as evaluations
add_case scheduler excluded_mix ctrl 0x31B cands [list \
    [list m 0 [mv -8 2 1] [mv -8 2 0]] \
    [list m 4 [mv -8 3 1] [mv -8 3 0]] \
    [list a 1 [mv -8 4 2] [mv -8 4 0]] \
    [list m 1 [mv -8 5 2] [mv -8 5 0]] \
    [list m 2 [mv -8 17 0] [mv -8 5 0]] \
    [list a 0 [mv -8 6 1] [mv -8 6 1]] \
    [list a 2 [mv -8 1 0] [mv -8 -2 0]] \
    [list a 3 4 -8] \
    [list m 2 [mv -8 7 2] [mv -8 7 1]] \
    [list m 7 [mv -8 8 3] [mv -8 8 3]]]

# ----------------------------------------------------------------------------
# Arithmetic corners
# ----------------------------------------------------------------------------

# largest bins at half precision (66) and largest SATD: cost 1,047,552 + 16,895
add_case data max_bins_half pattern 2 lambda 0xFFFF wx 8183 wy 8183 \
    pred {-32768 -32768 -32768 -32768} cands {{a 1 32767 32767}}
add_case data max_bins_quarter pattern 2 lambda 0xFFFF wx 4088 wy 4088 \
    pred {-16384 -16384 -16384 -16384} cands {{a 0 16384 16384}}
add_case data max_satd_lambda_zero pattern 2 lambda 0 cands [list [list m 0 0 0] [list a 0 [mv -8 4 0] [mv -8 12 0]]]

# edges of 0 and 1023 read at every phase and alignment
set list {}
for {set bank 0} {$bank < 16} {incr bank} {
    set fx [expr {$bank % 4}]
    set fy [expr {$bank / 4}]
    set ox [lindex {0 1 2 3 16 5 6 7 8 9 10 11 12 13 14 15} $bank]
    set oy [lindex {16 3 2 1 0 15 14 13 12 11 10 9 8 7 6 5} $bank]
    lappend list [list m [expr {$bank % 6}] [mv -8 $ox $fx] [mv -8 $oy $fy]]
}
add_case data edges_standard pattern 3 seed 3 lambda 0 cands $list
add_case data edges_standard_b pattern 3 seed 5 lambda 0x40 cands [lreverse $list]
add_case data edges_alternative pattern 3 seed 4 lambda 0 cands [list \
    [list m 0 [mv -8 1 2] [mv -8 2 0] 1] \
    [list m 1 [mv -8 2 0] [mv -8 3 2] 1] \
    [list m 2 [mv -8 3 2] [mv -8 4 2] 1] \
    [list a 1 [mv -8 5 2] [mv -8 16 0]] \
    [list a 1 [mv -8 0 0] [mv -8 7 2]] \
    [list a 1 [mv -8 16 2] [mv -8 9 2]] \
    [list m 3 [mv -8 6 2] [mv -8 0 1] 1] \
    [list m 4 [mv -8 7 0] [mv -8 1 0] 1] \
    [list a 1 [mv -8 11 0] [mv -8 12 0]]]
add_case data clip_noise pattern 0 seed 9 lambda 0x80 cands [list \
    [list m 0 [mv -8 0 0] [mv -8 0 0]] [list m 1 [mv -8 16 3] [mv -8 16 3]] \
    [list a 0 [mv -8 7 1] [mv -8 9 2]] [list m 2 [mv -8 2 2] [mv -8 13 2] 1]]

# negative vectors: -5 gives offset -2 and phase 3
add_case data negative_mv wx -10 wy -10 pred {-3 -9 -70 -33} cands {
    {m 0 -5 -5}
    {a 1 -7 -5}
    {a 2 -6 -2}
    {a 3 -24 -8}
    {m 1 -1 -41}
    {m 2 -37 -3}
    {a 0 -41 -43}}

# zero difference at each precision
add_case data zero_mvd pred [list [mv -8 5 1] [mv -8 6 2] [mv -8 9 0] [mv -8 2 0]] cands [list \
    [list a 0 [mv -8 5 1] [mv -8 6 2]] \
    [list a 1 [mv -8 5 1] [mv -8 6 2]] \
    [list a 2 [mv -8 5 0] [mv -8 7 0]] \
    [list a 2 [mv -8 9 0] [mv -8 2 0]] \
    [list a 3 [mv -8 4 0] [mv -8 8 0]]]
add_case data zero_mvd_coarse pred [list [mv -8 8 0] [mv -8 8 0] [mv -8 8 1] [mv -8 8 1]] cands [list \
    [list a 3 [mv -8 8 0] [mv -8 8 0]] \
    [list a 2 [mv -8 8 0] [mv -8 8 0]] \
    [list a 1 [mv -8 8 0] [mv -8 8 0]]]
add_case data zero_mvd_quarter pred [list [mv -8 8 0] [mv -8 8 0] [mv -8 8 1] [mv -8 8 1]] cands [list \
    [list a 3 [mv -8 8 0] [mv -8 8 0]] \
    [list a 0 [mv -8 8 0] [mv -8 8 0]]]

add_case data zero_mvd_none pred [list [mv -8 8 0] [mv -8 8 0] [mv -8 8 1] [mv -8 8 1]] cands [list \
    [list a 3 [mv -8 8 0] [mv -8 8 0]] \
    [list a 2 [mv -8 8 0] [mv -8 8 0]]]

# merge bins against MAX_MERGE, disabled kinds, offset limits
add_case data max_merge_one ctrl 0x11F cands [list \
    [list m 1 [mv -8 8 0] [mv -8 8 0]] [list m 0 [mv -8 9 1] [mv -8 7 0]] [list m 5 0 0]]
add_case data max_merge_three ctrl 0x31F lambda 0x2000 cands [list \
    [list m 0 [mv -8 8 0] [mv -8 8 0]] [list m 1 [mv -8 8 0] [mv -8 8 0]] \
    [list m 2 [mv -8 8 0] [mv -8 8 0]] [list m 3 [mv -8 8 0] [mv -8 8 0]]]
add_case data disabled ctrl 0x614 cands [list \
    [list m 0 0 0] [list a 0 [mv -8 3 1] [mv -8 3 1]] [list a 1 [mv -8 4 2] [mv -8 4 2]] \
    [list a 2 [mv -8 9 0] [mv -8 9 0]] [list a 3 [mv -8 12 0] [mv -8 12 0]]]
add_case data all_disabled ctrl 0x600 cands [list [list m 0 0 0] [list a 0 [mv -8 3 1] [mv -8 3 1]]]
add_case data offset_limits cands [list \
    [list m 0 [mv -8 -1 0] [mv -8 8 0]] [list m 1 [mv -8 17 0] [mv -8 8 0]] \
    [list m 2 [mv -8 8 0] [mv -8 -1 3]] [list m 3 [mv -8 8 0] [mv -8 17 0]] \
    [list m 4 [mv -8 0 0] [mv -8 16 0]] [list m 5 [mv -8 16 3] [mv -8 0 3]]]
add_case data window_extremes wx -32768 wy 32767 cands {{m 0 0 0} {a 0 32767 -32768}}
add_case data window_far wx 8190 wy -8193 pred {32767 -32768 0 0} cands {{m 0 32767 -32765} {a 0 32764 -32768}}
add_case data ignored_bits pred [list [mv -8 3 0] [mv -8 3 0] 100 100] cands [list \
    [list a 1 [mv -8 6 2] [mv -8 6 0] 1] [list a 0 [mv -8 5 0] [mv -8 5 1] 1]]

# consecutive CUs with complementary plane and original data
add_case data complement_first pattern 1 seed 21 cands [list [list m 0 0 0] [list a 0 [mv -8 5 1] [mv -8 9 2]] [list m 1 [mv -8 9 2] [mv -8 4 1] 1]]
add_case data complement_second pattern 4 seed 21 cands [list [list m 0 0 0] [list a 0 [mv -8 5 1] [mv -8 9 2]] [list m 1 [mv -8 9 2] [mv -8 4 1] 1]]

# ----------------------------------------------------------------------------
# Plane banks probed at every word column
# ----------------------------------------------------------------------------

# Candidate of kind m (merge, sel = index) or a (AMVP, sel = precision) that
# reads BANK at offset (OX, OY) from the default window origin
proc land {kind sel bank ox oy} {
    if {$bank < 16} {
        set fx [expr {$bank % 4}]
        set fy [expr {$bank / 4}]
        set alternative 0
    } else {
        set fx [lindex {2 0 2} [expr {$bank - 16}]]
        set fy [lindex {0 2 2} [expr {$bank - 16}]]
        set alternative 1
    }
    set candidate [list $kind $sel [mv -8 $ox $fx] [mv -8 $oy $fy]]
    if {$kind eq "m"} {
        lappend candidate $alternative
    }
    return $candidate
}

proc quadrant {q} {
    return [list [expr {16 * ($q & 1)}] [expr {16 * ($q >> 1)}]]
}

# One CU per bank and quadrant. Its probe is a merge 0 candidate that wins
# with cost 2, so a wrong plane bit above bit 2 in that window changes the
# decision.
set base 1
for {set bank 0} {$bank < 19} {incr bank} {
    for {set q 0} {$q < 4} {incr q} {
        lassign [quadrant $q] ox oy
        set others {}
        set other_bank [expr {($bank + 7) % 19}]
        lassign [quadrant [expr {($q + 1) % 4}]] other_x other_y
        lappend others [land a [expr {$other_bank >= 16 ? 1 : 0}] $other_bank $other_x $other_y]
        set other_bank [expr {($bank + 12) % 19}]
        lassign [quadrant [expr {($q + 2) % 4}]] other_x other_y
        lappend others [land m 3 $other_bank $other_x $other_y]
        lassign [quadrant [expr {($q + 3) % 4}]] other_x other_y
        if {$bank == 0} {
            lappend others [land a 0 9 $other_x $other_y]
        } else {
            lappend others [land a 2 0 $other_x $other_y]
        }
        set place [expr {($bank + $q) % 4}]
        set list [linsert $others $place [land m 0 $bank $ox $oy]]
        add_case planes probe_b${bank}_q$q pattern 6 seed [probe_seed $base $bank $ox $oy] cands $list
        incr base
    }
}

# ----------------------------------------------------------------------------
# Late duplicates after many batches
# ----------------------------------------------------------------------------

# COUNT distinct offsets on bank 0. The evaluation at PROBE is an AMVP
# quarter candidate with many bins, and a merge 0 duplicate of it comes last
# and wins with cost 2. The bench sends that duplicate STALL cycles late.
proc bank0_list {count probe} {
    set list {}
    for {set i 0} {$i < $count} {incr i} {
        set ox [expr {(3 * $i + 1) % 17}]
        set oy [expr {(5 * $i + 2) % 17}]
        if {$i == $probe || $i % 3 == 2} {
            lappend list [land a 0 0 $ox $oy]
        } elseif {$i % 3 == 1} {
            lappend list [land a 2 0 $ox $oy]
        } else {
            lappend list [land m [expr {$i % 6}] 0 $ox $oy]
        }
    }
    if {$probe >= 0} {
        lappend list [land m 0 0 [expr {(3 * $probe + 1) % 17}] [expr {(5 * $probe + 2) % 17}]]
    }
    return $list
}

proc late_case {name probe stall} {
    global base
    set seed [probe_seed $base 0 [expr {(3 * $probe + 1) % 17}] [expr {(5 * $probe + 2) % 17}]]
    incr base
    add_case late_join $name pattern 6 seed $seed stall $stall cands [bank0_list 15 $probe]
}

add_case late_join late_lead16 seed 31 cands [bank0_list 16 -1]
late_case late_first_prompt 1 0
add_case late_join late_lead15 seed 32 cands [bank0_list 15 -1]
late_case late_last_short 14 40
late_case late_first 1 1300
add_case late_join late_lead16_b seed 33 cands [bank0_list 16 -1]
late_case late_last 14 1300
late_case late_second_mid 2 600

# ----------------------------------------------------------------------------
# Evaluation table across a core reset
# ----------------------------------------------------------------------------

# restart_cut is cut short by a core reset. The CUs sent after the reset
# reuse its (bank, ox, oy) triples, and the probe sits on one of them.
set triples {{1 2 3} {2 4 5} {3 6 1} {5 8 9} {6 10 2} {7 12 4} {9 1 14} {10 3 16}
             {11 5 7} {13 7 11} {14 9 13} {15 11 0}}
proc triple {i kind sel} {
    global triples
    lassign [lindex $triples $i] bank ox oy
    return [land $kind $sel $bank $ox $oy]
}

set list {}
for {set i 0} {$i < 8} {incr i} {
    lappend list [triple $i [expr {$i % 2 ? "a" : "m"}] [expr {$i % 2 ? 0 : $i % 6}]]
}
lappend list [triple 3 m 5]
for {set i 8} {$i < 12} {incr i} {
    lappend list [triple $i [expr {$i % 2 ? "m" : "a"}] [expr {$i % 2 ? 2 : 0}]]
}
add_case restart restart_cut seed 41 cands $list

lassign [lindex $triples 5] bank ox oy
add_case restart restart_same pattern 6 seed [probe_seed 90 $bank $ox $oy] cands [list \
    [triple 2 a 0] [land m 1 1 0 0] [triple 9 a 0] [triple 5 m 0] \
    [land m 2 6 16 16] [triple 11 a 0] [land a 2 0 8 8] [triple 8 m 4]]

add_case restart restart_small pattern 6 seed [probe_seed 92 $bank $ox $oy] cands [list \
    [triple 1 m 2] [triple 5 m 0]]

set list {}
for {set i 0} {$i < 12} {incr i} {
    lappend list [triple $i [expr {$i % 2 ? "m" : "a"}] [expr {$i % 2 ? 1 : 0}]]
}
lset list 10 [triple 10 m 0]
lassign [lindex $triples 10] bank ox oy
add_case restart restart_again pattern 6 seed [probe_seed 91 $bank $ox $oy] cands $list

# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

set normal [list [list m 0 0 0] [list a 0 [mv -8 5 1] [mv -8 9 2]] [list m 1 [mv -8 9 2] [mv -8 4 1] 1]]
add_case framing cand_header_only cand_beats 1 cands $normal
add_case framing cand_predictor_only cand_beats 2 cands $normal
set list {}
for {set i 0} {$i < 20} {incr i} {
    lappend list [list a 0 [mv -8 [expr {$i % 17}] [expr {$i % 4}]] [mv -8 [expr {(7 * $i) % 17}] [expr {($i / 4) % 4}]]]
}
add_case framing cand_seventeen cands [lrange $list 0 16]
add_case framing cand_twenty cands [lreverse $list]
add_case framing cand_sixteen cands [lrange $list 2 17]
add_case framing org_early org_beats 5 cands $normal
add_case framing org_late org_beats 21 cands $normal
add_case framing org_single org_beats 1 cands $normal
add_case framing plane_early plane_beats 300 cands $normal
add_case framing plane_late plane_beats 650 cands $normal
add_case framing plane_single plane_beats 1 cands $normal
add_case framing all_three org_beats 3 plane_beats 700 cand_beats 2 cands $normal
add_case framing after_errors cands $normal

# ----------------------------------------------------------------------------
# Uncodable AMVP candidates
# ----------------------------------------------------------------------------

# Both predictors at the origin. At precision 1, 2 and 3 the vectors (0, 0),
# (1, -1) and (-7, 6) round to the origin, so each is uncodable there, and
# lies at offset (8, 8) in the default window. Such a candidate is excluded
# and neither sets skipped nor counts; a candidate outside the window still
# does. Each case runs alone with the counters read after it.
set origin {0 0 0 0}
set u1 {a 1 0 0}
set u2 {a 2 1 -1}
set u3 {a 3 -7 6}
set merge_in [list m 0 [mv -8 3 1] [mv -8 5 2]]
set quarter_in [list a 0 [mv -8 6 1] [mv -8 4 0]]

add_case skip_rule uncodable_among_codable pred $origin cands [list $merge_in $u2 $quarter_in]
add_case skip_rule uncodable_only pred $origin cands [list $u1 $u2 $u3]
add_case skip_rule uncodable_beside_range pred $origin cands [list \
    $merge_in $u1 [list m 1 [mv -8 17 0] [mv -8 5 0]] $quarter_in]
add_case skip_rule uncodable_outside pred $origin wx 2 wy 2 cands [list \
    [list m 0 [mv 2 3 1] [mv 2 5 2]] $u2 [list a 0 [mv 2 6 1] [mv 2 4 0]]]
add_case skip_rule uncodable_p1_on pred $origin cands [list $u1 $merge_in [list a 3 [mv -8 4 0] [mv -8 12 0]]]
add_case skip_rule uncodable_p2_on pred $origin cands [list $u2 $merge_in [list a 1 [mv -8 4 2] [mv -8 4 0]]]
add_case skip_rule uncodable_p3_on pred $origin cands [list $u3 $merge_in $quarter_in]
add_case skip_rule uncodable_p1_off pred $origin ctrl 0x61B cands [list \
    $u1 [list a 1 [mv -8 4 2] [mv -8 4 0]] $u2 $merge_in]
add_case skip_rule uncodable_p2_off pred $origin ctrl 0x617 cands [list \
    $u2 [list a 2 [mv -8 9 0] [mv -8 3 0]] $u3 $merge_in]
add_case skip_rule uncodable_p3_off pred $origin ctrl 0x60F cands [list \
    $u3 [list a 3 [mv -8 4 0] [mv -8 12 0]] $u1 $merge_in]

# Predictor 1 at (5, 5) rounds to (4, 4) at precision 2 and to the origin at
# precision 3: (1, -1) stays codable at precision 2 through it, (-7, 6) at
# precision 3 is not.
add_case skip_rule uncodable_coarse_only pred {0 0 5 5} cands [list $u2 $u3]

# ----------------------------------------------------------------------------
# Half-way points of each precision's grid
# ----------------------------------------------------------------------------

# For precision P with grid g and half step h = g / 2, a vector (h, -h) and
# predictors (-(3g + h), h) and (5g + h, -h), mirrored for the negative sign:
# every component lies half-way between two grid points, so each one tells
# rounding toward zero from rounding away from it.
foreach {precision shift} {1 1 2 2 3 4} {
    set g [expr {1 << $shift}]
    set h [expr {$g / 2}]
    foreach {suffix sign} {pos 1 neg -1} {
        set pred [list [expr {-$sign * (3 * $g + $h)}] [expr {$sign * $h}] \
                      [expr {$sign * (5 * $g + $h)}] [expr {-$sign * $h}]]
        add_case data round_half_p${precision}_$suffix pred $pred \
            cands [list [list a $precision [expr {$sign * $h}] [expr {-$sign * $h}]]]
    }
}

# ============================================================================
# Hand-worked figures that the computation must reproduce
# ============================================================================

proc check {what got want} {
    if {$got != $want} {
        puts stderr "gen_cases: $what is $got, not $want"
        exit 1
    }
}

proc case_named {name} {
    global cases
    foreach c $cases {
        if {[dict get $c name] eq $name} {
            return $c
        }
    }
}

check "round(-5, 1)"  [amvr_round -5 1]  -4
check "round(-40, 4)" [amvr_round -40 4] -32
check "round(32767, 1)" [amvr_round 32767 1] 32766
check "offset of -5"  [expr {-5 >> 2}]   -2
check "phase of -5"   [expr {-5 & 3}]    3
check "b(32768)"      [golomb 32768]     33
check "max SATD"      [satd 2 1 0 8 8]   1047552

set r [expected [case_named max_bins_half] 8]
check "max_bins_half cost" [dict get $r cost] 1064447
set word [dict get $r decision]
check "max_bins_half bins"  [expr {($word >> 21) & 127}] 66
check "max_bins_half kind"  [expr {($word >> 40) & 1}] 1
check "max_bins_half sel"   [expr {($word >> 41) & 7}] 1
check "max_bins_half index" [expr {($word >> 36) & 15}] 0
set r [expected [case_named max_bins_quarter] 8]
check "max_bins_quarter bins" [expr {([dict get $r decision] >> 21) & 127}] 69
check "r1_listed batches"  [dict get [expected [case_named r1_listed] 8] batches] 3
check "r1_shared batches"  [dict get [expected [case_named r1_shared] 8] batches] 2
check "r1_ordered batches" [dict get [expected [case_named r1_ordered] 8] batches] 2
check "deferral batches"   [dict get [expected [case_named deferral] 8] batches] 3
check "one_bank batches"   [dict get [expected [case_named one_bank] 8] batches] 16
check "sixteen batches"    [dict get [expected [case_named sixteen] 8] batches] 2
check "duplicates evaluations" [dict get [expected [case_named duplicates] 8] evaluations] 3
check "tie winner"         [expr {([dict get [expected [case_named tie_amvp_first] 8] decision] >> 36) & 15}] 0
check "probe SATD"         [satd 6 [probe_seed 7 18 16 0] 18 16 0] 0

# Uncodable candidates are excluded: no skip but the one outside the window.
check "round(1, 2)"  [amvr_round 1 2]  0
check "round(-1, 2)" [amvr_round -1 2] 0
check "round(-7, 4)" [amvr_round -7 4] 0
check "round(6, 4)"  [amvr_round 6 4]  0
foreach c $cases {
    if {[dict get $c group] ne "skip_rule"} {
        continue
    }
    set name [dict get $c name]
    set r [expected $c 8]
    set want [expr {$name eq "uncodable_beside_range"}]
    check "$name skipped" [dict get $r skipped] $want
    check "$name skipped bit" [expr {([dict get $r decision] >> 45) & 1}] $want
    check "$name none" [expr {([dict get $r decision] >> 44) & 1}] [expr {$name eq "uncodable_only"}]
}

# Each probe and each late duplicate must win with cost 2.
foreach c $cases {
    set name [dict get $c name]
    set group [dict get $c group]
    if {$group ni {planes late_join restart} || [string match late_lead* $name] || $name eq "restart_cut"} {
        continue
    }
    set r [expected $c 8]
    set word [dict get $r decision]
    check "$name cost" [expr {$word & 0x1FFFFF}] 2
    if {[string match late_* $name]} {
        check "$name winner" [expr {($word >> 36) & 15}] 15
        check "$name batches" [dict get $r batches] 15
    }
}
check "restart_same batches"  [dict get [expected [case_named restart_same] 8] batches] 1
check "restart_small batches" [dict get [expected [case_named restart_small] 8] batches] 1
check "restart_again batches" [dict get [expected [case_named restart_again] 8] batches] 2
check "restart_cut batches"   [dict get [expected [case_named restart_cut] 8] batches] 2

# ============================================================================
# SystemVerilog package
# ============================================================================

set lanes 8
set f [open $output w]
puts $f "// ============================================================================"
puts $f "// rdo_cases.sv    Directed cases written by gen_cases.tcl"
puts $f "// ============================================================================"
puts $f ""
puts $f "package rdo_cases_pkg;"
puts $f ""
puts $f "  localparam int CASE_COUNT = [llength $cases];"
puts $f ""
puts $f "  class rdo_case;"
puts $f "    string       name;"
puts $f "    string       group;"
puts $f "    logic \[31:0\] ctrl;"
puts $f "    logic \[31:0\] lambda;"
puts $f "    int          pattern;"
puts $f "    int          seed;"
puts $f "    int          org_beats;"
puts $f "    int          plane_beats;"
puts $f "    logic \[63:0\] beat \[\$\];"
puts $f "    logic \[47:0\] decision;"
puts $f "    int          batches;"
puts $f "    int          evaluations;"
puts $f "    int          skipped;"
puts $f "    int          stall;"
puts $f "  endclass"
puts $f ""
puts $f "  // Expected values hold for eight lanes."
puts $f "  function automatic rdo_case case_at(int index);"
puts $f "    rdo_case c;"
puts $f "    c = new();"
puts $f "    case (index)"
set index 0
foreach case $cases {
    set r [expected $case $lanes]
    set header [expr {[dict get $case tag] | (([dict get $case wx] & 0xFFFF) << 8) | (([dict get $case wy] & 0xFFFF) << 24)}]
    if {[dict get $case name] eq "ignored_bits"} {
        set header [expr {$header | (0xC3A55A << 40)}]
    }
    set p [dict get $case pred]
    set predictors 0
    for {set i 0} {$i < 4} {incr i} {
        set predictors [expr {$predictors | (([lindex $p $i] & 0xFFFF) << (16 * $i))}]
    }
    set beats [list $header $predictors]
    foreach c [dict get $case cands] {
        lappend beats [candidate_word $c]
    }
    if {[dict get $case cand_beats] >= 0} {
        set beats [lrange $beats 0 [expr {[dict get $case cand_beats] - 1}]]
    }
    set words {}
    foreach b $beats {
        lappend words [format "64'h%016X" $b]
    }
    puts $f "      $index: begin"
    puts $f "        c.name        = \"[dict get $case name]\";"
    puts $f "        c.group       = \"[dict get $case group]\";"
    puts $f "        c.ctrl        = 32'h[format %08X [dict get $case ctrl]];"
    puts $f "        c.lambda      = 32'h[format %08X [dict get $case lambda]];"
    puts $f "        c.pattern     = [dict get $case pattern];"
    puts $f "        c.seed        = [dict get $case seed];"
    puts $f "        c.org_beats   = [dict get $case org_beats];"
    puts $f "        c.plane_beats = [dict get $case plane_beats];"
    puts $f "        c.decision    = 48'h[format %012X [dict get $r decision]];"
    puts $f "        c.batches     = [dict get $r batches];"
    puts $f "        c.evaluations = [dict get $r evaluations];"
    puts $f "        c.skipped     = [dict get $r skipped];"
    puts $f "        c.stall       = [dict get $case stall];"
    foreach w $words {
        puts $f "        c.beat.push_back($w);"
    }
    puts $f "      end"
    incr index
}
puts $f "      default: c.name = \"\";"
puts $f "    endcase"
puts $f "    return c;"
puts $f "  endfunction"
puts $f ""
puts $f "endpackage"
close $f
puts "gen_cases: [llength $cases] cases written to $output"
