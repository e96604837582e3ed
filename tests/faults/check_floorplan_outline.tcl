# Deliberate test bug for check-floorplan: the die of the DEF made wider than the settings' outline,
# by 0.004 um or by the database units given second

set def [expr {$argc ? [lindex $argv 0] : "build/peipus_se/results/3_place.def"}]
set widening [expr {$argc > 1 ? [lindex $argv 1] : 4}]

# The copy goes to a new file that replaces the old one, so a build folder of links is not written through.
set source [open $def]
set target [open $def.damaged w]
set changed 0
while {[gets $source line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> left bottom right top]} {
        set line "DIEAREA ( $left $bottom ) ( [expr {$right + $widening}] $top ) ;"
        incr changed
    }
    puts $target $line
}
close $source
close $target

if {$changed != 1} {
    file delete $def.damaged
    puts stderr "no two-corner DIEAREA found in $def"
    exit 1
}
file rename -force $def.damaged $def
