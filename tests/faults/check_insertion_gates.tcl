# Deliberate test bug for check-insertion: a second clock gate in series in front of the memory gate of u_weights_reduce in the routed DEF

set results [expr {$argc ? [lindex $argv 0] : "build/peipus_se_lp/results"}]

set def $results/6_final.def
set gate u_weights_reduce.u_clock_gate.u_cell
set added u_weights_reduce.u_clock_gate.u_series_cell
set added_net u_weights_reduce.u_clock_gate.series_clock
set added_master ICGx1_ASAP7_75t_L

proc connection {inst pin} {
    return "( $inst $pin )"
}

# Gate's place
set source [open $def]
set location ""
while {[gets $source line] >= 0} {
    if {[string match "*- $gate ICG*" $line] && [regexp {\+ (?:PLACED|FIXED) (\( \S+ \S+ \) \w+)} $line -> location]} break
}
close $source
if {$location eq ""} {
    puts stderr "no placed clock gate $gate found in $def"
    exit 1
}

# Copy with the added gate
# The old gate's clock net now ends at the added gate, and a new net without routing joins the
# added gate's GCLK to the old gate's CLK. Both gates sit at one place, so the clock net's routing
# still reaches a CLK pin. The copy goes to a new file that replaces the old one, so a build folder
# of links is not written through.
set source [open $def]
set target [open $def.damaged w]
set section ""
set moved 0
set shared 0
while {[gets $source line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} {
        set line "COMPONENTS [expr {$count + 1}] ;"
        set section components
    } elseif {[regexp {^NETS (\d+) ;} $line -> count]} {
        set line "NETS [expr {$count + 1}] ;"
        set section nets
    } elseif {$section eq "components" && [string match "END COMPONENTS*" $line]} {
        puts $target "    - $added $added_master + PLACED $location ;"
        set section ""
    } elseif {$section eq "nets" && [string match "END NETS*" $line]} {
        puts $target "    - $added_net [connection $added GCLK] [connection $gate CLK] + USE CLOCK ;"
        set section ""
    } elseif {$section eq "nets"} {
        set clock_pin [connection $gate CLK]
        if {[string first $clock_pin $line] >= 0} {
            set line [string map [list $clock_pin [connection $added CLK]] $line]
            incr moved
        }
        foreach pin {ENA SE} {
            set old_pin [connection $gate $pin]
            if {[string first $old_pin $line] >= 0} {
                set line [string map [list $old_pin "$old_pin [connection $added $pin]"] $line]
                incr shared
            }
        }
    }
    puts $target $line
}
close $source
close $target

if {$moved != 1 || $shared != 2} {
    file delete $def.damaged
    puts stderr "clock, enable and scan enable nets of $gate not found once each in $def"
    exit 1
}
file rename -force $def.damaged $def
puts "$added ($added_master) added in series in front of $gate"
