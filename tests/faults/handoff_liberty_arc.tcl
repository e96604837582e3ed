# Deliberate test fault for handoff-check: the setup arc of irq_clear is missing from a Liberty view

lassign $argv liberty damaged
set source [open $liberty]
set text [read $source]
close $source

# The timing group of irq_clear that holds setup_rising, found by its braces
set pin [string first {pin("irq_clear") } $text]
set type [string first {timing_type : setup_rising;} $text $pin]
set end_of_pin [string first {pin("} $text [expr {$pin + 1}]]
if {$pin < 0 || $type < 0 || ($end_of_pin >= 0 && $type > $end_of_pin)} {
    puts stderr "no setup_rising group of irq_clear in $liberty"
    exit 1
}
set start [string last {timing() } $text $type]
set depth 0
for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
    }
}

set target [open $damaged w]
puts -nonewline $target [string replace $text $start $index]
close $target
