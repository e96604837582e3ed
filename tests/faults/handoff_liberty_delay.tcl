# Deliberate test fault for handoff-check: the clock-to-output delay of done is 10 ps too short in a Liberty view, which reads the port kinder than the block

lassign $argv liberty damaged
set added -10.0

set source [open $liberty]
set lines [split [string trimright [read $source] \n] \n]
close $source

set target [open $damaged w]
set in_pin 0
set in_table 0
set changed 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set in_pin [expr {$name eq "done"}] }
    if {$in_pin && [regexp {^\s*cell_(rise|fall)\(} $line]} { set in_table 1 }
    if {$in_table && [regexp {^(\s*(?:values\()?)"([^"]+)"(.*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + $added}] }] ,]
        set line "$head\"$numbers\"$tail"
        incr changed
    }
    if {$in_table && [string match *\}* $line]} { set in_table 0 }
    puts $target $line
}
close $target

if {!$changed} {
    file delete $damaged
    puts stderr "no cell_rise or cell_fall table of done in $liberty"
    exit 1
}
