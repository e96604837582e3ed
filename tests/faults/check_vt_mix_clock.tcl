# Deliberate test bug for check-vt-mix: the clock tree's centre buffer clock_center made SLVT in the routed DEF

set results [expr {$argc ? [lindex $argv 0] : "build/peipus_se/results"}]

set def $results/6_final.def

# The copy goes to a new file that replaces the old one, so a build folder of links is not written through.
set source [open $def]
set target [open $def.damaged w]
set in_components 0
set swapped 0
while {[gets $source line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^(\s*- clock_center \w+)_ASAP7_75t_L( .*)$} $line -> head tail]} {
        set line "${head}_ASAP7_75t_SL$tail"
        incr swapped
    }
    puts $target $line
}
close $source
close $target

if {$swapped != 1} {
    file delete $def.damaged
    puts stderr "no LVT clock_center buffer found in $def"
    exit 1
}
file rename -force $def.damaged $def
puts "clock_center swapped to SLVT"
