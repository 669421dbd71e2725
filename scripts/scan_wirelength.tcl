# ============================================================================
# scan_wirelength.tcl    Routed length of the scan input nets
# ============================================================================

source flow/settings.tcl

if {![info exists ::env(WIRELENGTH_DB)] || ![file isfile $::env(WIRELENGTH_DB)]} {
    puts "scan wirelength: FAIL, WIRELENGTH_DB is not set or not found"
    exit 1
}
read_db $::env(WIRELENGTH_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A net that reaches a scan input is counted whole, since the router gives
# no length to the branch of one pin. Nets that reach scan inputs alone,
# such as those behind a hold cell, are counted apart as well.
set nets [dict create]
set scan_inputs 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        puts "scan wirelength: FAIL, [$inst getName]/SI is not connected"
        exit 1
    }
    incr scan_inputs
    dict set nets [$net getName] $net
}

set all_length 0
set own_length 0
set own_count  0
set unrouted   {}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set length [$wire getLength]
    incr all_length $length
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            incr others
        }
    }
    if {$others == 0} {
        incr own_length $length
        incr own_count
    }
}
if {[llength $unrouted] > 0} {
    puts "scan wirelength: FAIL, [llength $unrouted] nets without wires, first [lindex $unrouted 0]"
    exit 1
}

puts [format "Scan inputs      %d on %d nets" $scan_inputs [dict size $nets]]
puts [format "Routed length    %.1f um on every net that reaches a scan input" [expr {double($all_length) / $dbu}]]
puts [format "Routed length    %.1f um on the %d nets that reach scan inputs alone" \
    [expr {double($own_length) / $dbu}] $own_count]
puts "scan wirelength: done"
