# Deliberate test bug for check-floorplan: s_axis_tdata[0] and s_axis_tdata[1] trade places in the DEF

set def [expr {$argc ? [lindex $argv 0] : "build/peipus_se_compact/results/3_place.def"}]

set source [open $def]
set lines [split [read $source] \n]
close $source

# Pin entries end with their FIXED place, a few lines below the name
set found {}
set pin ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^    - (s_axis_tdata\[[01]\]) \+ NET} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^(\s+\+ FIXED )(\( -?\d+ -?\d+ \))( \w+ ;)$} $line -> head place tail]} {
        dict set found $pin [list $index $head $place $tail]
        set pin ""
    }
}
if {[dict size $found] != 2} {
    puts stderr "the pins s_axis_tdata\[0\] and \[1\] with a FIXED place were not found in $def"
    exit 1
}
lassign [dict get $found {s_axis_tdata[0]}] first first_head first_place first_tail
lassign [dict get $found {s_axis_tdata[1]}] second second_head second_place second_tail
lset lines $first "$first_head$second_place$first_tail"
lset lines $second "$second_head$first_place$second_tail"

# The copy goes to a new file that replaces the old one, so a build folder of links is not written through.
set target [open $def.damaged w]
puts -nonewline $target [join $lines \n]
close $target
file rename -force $def.damaged $def
