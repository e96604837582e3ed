# Deliberate test bug for check-slices: a register of expansion lane 5 moved into lane 6's column

set results [expr {$argc ? [lindex $argv 0] : "build/peipus_se/results"}]

set def $results/6_final.def
set register {u_expansion_array.lane\[5\].u_lane.accumulator_q\[7\]$_DFFE_PP_}
set shift 3500

# The copy goes to a new file that replaces the old one, so a build folder of links is not written through.
set source [open $def]
set target [open $def.damaged w]
set moved 0
while {[gets $source line] >= 0} {
    if {[string first "- $register " $line] >= 0
            && [regexp {^(.*\+ FIXED \( )(\d+)( \d+ \) \S+ ;)$} $line -> head x tail]} {
        set line "$head[expr {$x + $shift}]$tail"
        incr moved
    }
    puts $target $line
}
close $source
close $target

if {$moved != 1} {
    file delete $def.damaged
    puts stderr "$register was not found as a fixed instance in $def"
    exit 1
}
file rename -force $def.damaged $def
