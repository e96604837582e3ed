# Deliberate test fault for handoff-check: the pin done moved 0.5 um east in the abstract LEF, away from its pin in the GDS

lassign $argv lef damaged
set source [open $lef]
set lines [split [string trimright [read $source] \n] \n]
close $source

set target [open $damaged w]
set in_pin 0
set moved 0
foreach line $lines {
    if {[regexp {^\s*PIN done$} $line]} { set in_pin 1 }
    if {$in_pin && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)$} $line -> head x1 y1 x2 y2 tail]} {
        set line [format "%s%.3f %s %.3f %s%s" $head [expr {$x1 + 0.5}] $y1 [expr {$x2 + 0.5}] $y2 $tail]
        incr moved
    }
    if {[regexp {^\s*END done$} $line]} { set in_pin 0 }
    puts $target $line
}
close $target

if {$moved != 1} {
    file delete $damaged
    puts stderr "the pin done with one RECT was not found in $lef"
    exit 1
}
