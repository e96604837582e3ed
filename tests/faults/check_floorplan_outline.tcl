# Deliberate test bug for check-floorplan: the die of the DEF made 0.004 um wider than the settings' outline

set def [expr {$argc ? [lindex $argv 0] : "build/peipus_se/results/3_place.def"}]

# The copy goes to a new file that replaces the old one, so a build folder of links is not written through.
set source [open $def]
set target [open $def.damaged w]
set changed 0
while {[gets $source line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> left bottom right top]} {
        set line "DIEAREA ( $left $bottom ) ( [expr {$right + 4}] $top ) ;"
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
