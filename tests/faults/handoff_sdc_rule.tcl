# Deliberate test fault for handoff-check: a delivered SDC has lost its fanout limit

lassign $argv sdc damaged
set source [open $sdc]
set text [read $source]
close $source
set count [regsub -all -line {^set_max_fanout .*$\n?} $text "" text]
if {!$count} {
    puts stderr "no set_max_fanout in $sdc"
    exit 1
}
set target [open $damaged w]
puts -nonewline $target $text
close $target
