# Deliberate test fault for handoff-check: a delivered SDC names the port irq_clr, which the block does not have

lassign $argv sdc damaged
set source [open $sdc]
set text [read $source]
close $source
set count [regsub -all {\{irq_clear\}} $text {{irq_clr}} text]
if {!$count} {
    puts stderr "irq_clear is not named in $sdc"
    exit 1
}
set target [open $damaged w]
puts -nonewline $target $text
close $target
