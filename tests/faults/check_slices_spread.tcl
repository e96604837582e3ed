# Deliberate test bug for check-slices: the data nets of expansion lane 3's accumulator carry forty times their capacitance

set results [expr {$argc ? [lindex $argv 0] : "build/peipus_se/results"}]

set def $results/6_final.def
set spef $results/6_final.spef
set register_pattern {^u_expansion_array\.lane\\\[3\\\]\.u_lane\.accumulator_q\\\[\d+\\\]\$_DFFE_PP_$}
set factor 40.0

# Nets into the registers' D pins
set source [open $def]
set in_nets 0
set statement ""
set nets {}
while {[gets $source line] >= 0} {
    if {[regexp {^NETS \d+ ;} $line]} { set in_nets 1; continue }
    if {!$in_nets} continue
    if {[regexp {^END NETS} $line]} break
    append statement " " $line
    if {![string match "*;*" $line]} continue
    if {[regexp {^\s*-\s+(\S+)} $statement -> net]} {
        foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $statement] {
            if {$pin eq "D" && [regexp $register_pattern $inst]} { lappend nets [string map {\\ {}} $net] }
        }
    }
    set statement ""
}
close $source
if {[llength $nets] == 0} {
    puts stderr "no net into a D pin of expansion lane 3's accumulator in $def"
    exit 1
}

# The same nets by their index in the parasitics' name map
set source [open $spef]
set target [open $spef.damaged w]
set indices {}
set section ""
set scaled 0
set damaged 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\M} $line -> keyword]} { set section $keyword }
    if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        if {[string map {\\ {}} $name] in $nets} { dict set indices $index 1 }
    }
    if {$section eq "D_NET" && [regexp {^\*D_NET\s+(\S+)\s} $line -> index]} {
        set damaged [dict exists $indices $index]
    }
    if {$section eq "CAP" && $damaged && [regexp {^(.*\s)(\S+)$} $line -> head value] && [string is double -strict $value]} {
        set line "$head[expr {$value * $factor}]"
        incr scaled
    }
    puts $target $line
}
close $source
close $target

if {[dict size $indices] != [llength $nets] || $scaled == 0} {
    file delete $spef.damaged
    puts stderr "found [dict size $indices] of [llength $nets] nets in $spef, scaled $scaled capacitances"
    exit 1
}
file rename -force $spef.damaged $spef
puts "scaled $scaled capacitances on [llength $nets] nets"
