# ============================================================================
# drop_ports.tcl    Turn output ports of a netlist into wires
# ============================================================================

# Usage: tclsh scripts/drop_ports.tcl IN.v OUT.v TOP PORT..

lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# Port list in the module header
set header_expression "module\\s+[string map {. \\.} $top]\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $header_expression $text -> list_range]} {
    puts stderr "drop_ports: no header of module $top in $source"
    exit 1
}
lassign $list_range first last
set names [lmap name [split [string range $text $first $last] ,] { string trim $name }]
foreach port $ports {
    if {$port ni $names} {
        puts stderr "drop_ports: $top has no port $port"
        exit 1
    }
}
set kept {}
foreach name $names {
    if {$name ni $ports} {
        lappend kept $name
    }
}
set text [string replace $text $first $last "\n    [join $kept ",\n    "]"]

# Declarations
foreach port $ports {
    set count [regsub -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $text "\\1wire\\2$port;" text]
    if {$count != 1} {
        puts stderr "drop_ports: no single output declaration of $port"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
