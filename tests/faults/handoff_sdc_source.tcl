# Deliberate test fault for handoff-check: a delivered SDC sources the sign-off command's SDC procedures again

lassign $argv sdc damaged
set source [open $sdc]
set text [read $source]
close $source
set target [open $damaged w]
puts $target "source /opt/signoff/sdc.tcl"
puts -nonewline $target $text
close $target
