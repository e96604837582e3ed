# Deliberate test bug for check-insertion: the clock trunk gets four times its resistance in the routed SPEF

set results [expr {$argc ? [lindex $argv 0] : "build/peipus_se/results"}]

set spef $results/6_final.spef
set net clock_root_clk
set factor 4.0

# A resistor line may end in a space, as the extraction writes it.
# The copy goes to a new file that replaces the old one, so a build folder of links is not written through.
set source [open $spef]
set target [open $spef.damaged w]
set index ""
set section ""
set scaled 0
while {[gets $source line] >= 0} {
    if {$index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> key name] && $name eq $net} {
        set index $key
    } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
        set section [expr {$name eq $index || $name eq $net ? "net" : ""}]
    } elseif {$section ne "" && $line eq "*RES"} {
        set section resistors
    } elseif {$section ne "" && [string match "\*END*" $line]} {
        set section ""
    } elseif {$section eq "resistors" && [regexp {^(\d+ \S+ \S+) (\S+)\s*$} $line -> head ohms]} {
        set line "$head [expr {$ohms * $factor}]"
        incr scaled
    }
    puts $target $line
}
close $source
close $target

if {!$scaled} {
    file delete $spef.damaged
    puts stderr "no resistor of $net found in $spef"
    exit 1
}
file rename -force $spef.damaged $spef
puts "$scaled resistors of $net scaled by $factor"
