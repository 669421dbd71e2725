# ============================================================================
# check_views_netlist.tcl    Supply netlist held to the final netlist
# ============================================================================

# tclsh check_views_netlist.tcl PLAIN.v SUPPLY.v. The supply netlist must hold
# the ports of the final netlist and VDD and VSS, every instance of the final
# netlist with the same master and signal connections, and besides only the
# taps, fill and decaps; every instance ties its VDD and VSS pins to the
# supply nets.

proc set_thread_count {count} {}
source flow/settings.tcl

lassign $argv plain_file supply_file

# Module ports and instances {name {master connections}} of a flat netlist.
proc read_netlist {file} {
    if {![file exists $file]} {
        error "no netlist $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set ports [dict create]
    set instances [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(module|wire|endmodule)\M} $statement]} {
            continue
        }
        if {[regexp {^(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\S+)$} $statement -> direction name]} {
            dict set ports $name $direction
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            error "unread statement in $file: [string range $statement 0 120]"
        }
        set pins [dict create]
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
            dict set pins $pin [regsub -all {\s+} [string trim $net] " "]
        }
        dict set instances $name [list $master $pins]
    }
    return [list $ports $instances]
}

lassign [read_netlist $plain_file]  plain_ports  plain_instances
lassign [read_netlist $supply_file] supply_ports supply_instances

set supplies      [list $supply_net $ground_net]
set physical      [concat $tap_master $filler_cells]

set verdicts {}
proc verdict {check faults summary} {
    set total [llength $faults]
    if {$total > 12} {
        set faults [concat [lrange $faults 0 11] [list "[expr {$total - 12}] more"]]
    }
    lappend ::verdicts [list $check $faults $summary]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set faults {}
dict for {name direction} $plain_ports {
    if {![dict exists $supply_ports $name]} {
        lappend faults "port $name is missing"
    } elseif {[dict get $supply_ports $name] ne $direction} {
        lappend faults "port $name is [dict get $supply_ports $name], not $direction"
    }
}
foreach net $supplies {
    if {![dict exists $supply_ports $net] || [dict get $supply_ports $net] ne "inout"} {
        lappend faults "no inout port $net"
    }
}
dict for {name direction} $supply_ports {
    if {![dict exists $plain_ports $name] && $name ni $supplies} {
        lappend faults "port $name is not in the final netlist"
    }
}
verdict ports $faults "[dict size $plain_ports] ports of the final netlist and [join $supplies { and }]"

# ----------------------------------------------------------------------------
# Instances and signal connections
# ----------------------------------------------------------------------------

set instance_faults   {}
set connection_faults {}
dict for {name entry} $plain_instances {
    lassign $entry master pins
    if {![dict exists $supply_instances $name]} {
        lappend instance_faults "$name ($master) is missing"
        continue
    }
    lassign [dict get $supply_instances $name] supply_master supply_pins
    if {$supply_master ne $master} {
        lappend instance_faults "$name is $supply_master, not $master"
    }
    foreach net $supplies {
        dict unset supply_pins $net
    }
    if {[lsort -stride 2 $supply_pins] ne [lsort -stride 2 $pins]} {
        lappend connection_faults "$name connects differently"
    }
}
set extra [dict create]
dict for {name entry} $supply_instances {
    if {[dict exists $plain_instances $name]} {
        continue
    }
    set master [lindex $entry 0]
    if {$master ni $physical} {
        lappend instance_faults "$name ($master) is not in the final netlist and is no tap, fill or decap"
    } else {
        dict incr extra $master
    }
}
set extra_count [expr {[dict size $extra] ? [tcl::mathop::+ {*}[dict values $extra]] : 0}]
verdict instances $instance_faults \
    "[dict size $plain_instances] instances of the final netlist, $extra_count taps, fill and decaps besides"
verdict connections $connection_faults "signal pins as in the final netlist"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set faults {}
dict for {name entry} $supply_instances {
    set pins [lindex $entry 1]
    foreach net $supplies {
        if {![dict exists $pins $net]} {
            lappend faults "$name has no $net pin"
        } elseif {[dict get $pins $net] ne $net} {
            lappend faults "$name $net pin is on [dict get $pins $net]"
        }
    }
}
verdict supplies $faults "[dict size $supply_instances] instances with [join $supplies { and }] tied"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failed 0
puts "Supply netlist $supply_file against $plain_file"
foreach entry $verdicts {
    lassign $entry check faults summary
    if {[llength $faults]} {
        incr failed
        puts [format "FAIL  %-12s %s" $check $summary]
        foreach fault $faults {
            puts "        $fault"
        }
    } else {
        puts [format "PASS  %-12s %s" $check $summary]
    }
}
puts "netlist view: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
