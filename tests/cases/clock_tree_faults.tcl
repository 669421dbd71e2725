# ============================================================================
# clock_tree_faults.tcl    Final clock tree spoiled for the tree check
# ============================================================================

set_thread_count 4
cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]

set final_db build/flow/6_final.odb
if {[info exists ::env(FINAL_DB)] && $::env(FINAL_DB) ne ""} {
    set final_db $::env(FINAL_DB)
}
if {![info exists ::env(BAD_DB)] || $::env(BAD_DB) eq ""} {
    error "clock tree fault: BAD_DB is not set"
}
read_db $final_db
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Buffers and leaf nets of clk
# ----------------------------------------------------------------------------

set buffers {}
set leaves  {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set flops {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && [$iterm isInputSignal]} {
            if {![regexp {_clock_(feeder|driver)$} [$inst getName]]} {
                lappend buffers [list [$inst getName] $inst]
            }
            lappend pending [[$inst getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
            lappend flops [list [$inst getName] $iterm]
        }
    }
    if {[llength $flops] > 0} {
        lappend leaves [list [$net getName] $net [lsort -index 0 $flops]]
    }
}
set buffers [lsort -index 0 $buffers]
set leaves  [lsort -index 0 $leaves]
if {[llength $buffers] < 2 || [llength $leaves] < 2} {
    error "clock tree fault: [llength $buffers] buffers and [llength $leaves] leaf nets of clk in $final_db"
}

# ----------------------------------------------------------------------------
# Resized buffer
# ----------------------------------------------------------------------------

# The first buffer by name with a larger size of the same threshold
set resized ""
foreach entry $buffers {
    lassign $entry name inst
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9]+[a-z]*(_.*)$} $master -> threshold]} {
        continue
    }

    # Sizes smallest drive first
    set sizes {}
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp {^BUFx([0-9]+)[a-z]*(_.*)$} [$candidate getName] -> drive other] && $other eq $threshold} {
                lappend sizes [list $drive [$candidate getName] $candidate]
            }
        }
    }
    set sizes [lsort -index 1 $sizes]
    set sizes [lsort -integer -index 0 $sizes]
    set index [lsearch -exact -index 1 $sizes $master]
    if {$index >= 0 && $index + 1 < [llength $sizes]} {
        set next [lindex $sizes [expr {$index + 1}]]

        # Tree cells are kept untouched from the tree stage on.
        $inst setDoNotTouch 0
        if {![$inst swapMaster [lindex $next 2]]} {
            error "clock tree fault: $name cannot take [lindex $next 1]"
        }
        set resized $name
        puts "clock tree fault: resized $name $master -> [lindex $next 1]"
        break
    }
}
if {$resized eq ""} {
    error "clock tree fault: no clk tree buffer with a larger size"
}

# ----------------------------------------------------------------------------
# Moved buffer
# ----------------------------------------------------------------------------

lassign [lindex $buffers [expr {[lindex $buffers 0 0] eq $resized ? 1 : 0}]] moved inst
lassign [$inst getLocation] x y
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * $dbu}] $y
puts "clock tree fault: moved $moved by 2.000 um east"

# ----------------------------------------------------------------------------
# Flop on another leaf net
# ----------------------------------------------------------------------------

lassign [lindex $leaves 0] from_name from_net flops
lassign [lindex $leaves 1] to_name to_net
lassign [lindex $flops 0] flop clock_pin
$clock_pin disconnect
$clock_pin connect $to_net
puts "clock tree fault: sink $flop/CLK moved from $from_name to $to_name"

write_db $::env(BAD_DB)
puts "clock tree fault: spoiled trees written to $::env(BAD_DB)"
