# ============================================================================
# clock_faults_signoff.tcl    Sign-off report of a layout with more flops
# ============================================================================

lassign $argv good bad

set channel [open $good]
set text [read $channel]
close $channel

# Four more clock pins in every count
# The tree and slew items change alike, so the SRAM pin counts still agree
# and only the flops are off.
set changes {}
foreach {match count} [regexp -all -inline {"text": "([0-9]+) clock pins"} $text] {
    dict set changes $match [format {"text": "%d clock pins"} [expr {$count + 4}]]
}
foreach {match over count} [regexp -all -inline {; ([0-9]+) of ([0-9]+) pins over"} $text] {
    dict set changes $match [format {; %d of %d pins over"} $over [expr {$count + 4}]]
}
if {[dict size $changes] != 2} {
    error "clock fault: [dict size $changes] kinds of clock check count found in $good, expected 2"
}
set spoiled [string map $changes $text]

file mkdir [file dirname $bad]
set channel [open $bad w]
puts -nonewline $channel $spoiled
close $channel
dict for {from to} $changes {
    puts "clock fault: $from -> $to"
}
