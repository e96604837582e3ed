# Deliberate test bug for check-floorplan: u_weights_reduce placed unmirrored in the placed DEF

set def [expr {$argc ? [lindex $argv 0] : "build/peipus_se/results/3_place.def"}]

# The copy goes to a new file that replaces the old one, so a build folder of links is not written through.
set source [open $def]
set target [open $def.damaged w]
set changed 0
while {[gets $source line] >= 0} {
    if {[regsub {^(\s*- u_weights_reduce\.u_macro fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FN ;$} $line {\1 N ;} line]} {
        incr changed
    }
    puts $target $line
}
close $source
close $target

if {$changed != 1} {
    file delete $def.damaged
    puts stderr "u_weights_reduce.u_macro was not found as FN in $def"
    exit 1
}
file rename -force $def.damaged $def
