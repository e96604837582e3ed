# Share of SLVT cells in the routed block

set slvt_limit 32.0

proc fail {message} {
    puts "FAIL vt_mix: $message"
    exit 1
}

set def_file [expr {$argc ? [lindex $argv 0] : "build/peipus_se/results/6_final.def"}]
if {[catch {open $def_file} source]} { fail "cannot run: $source" }

set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
set in_components 0
set declared -1
set found 0
while {[gets $source line] >= 0} {
    if {[regexp {^COMPONENTS (\d+)} $line -> declared]} {
        set in_components 1
        continue
    }
    if {!$in_components} continue
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
    incr found

    # Fill, decap and tap cells and the macros do not count
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [string match fake* $master]} continue
    switch -regexp -- $master {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        default { dict incr counts other }
    }
}
close $source
if {$declared < 0} { fail "cannot run: no COMPONENTS section in $def_file" }
if {$found != $declared} { fail "cannot run: $def_file declares $declared components but lists $found" }

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} { fail "no standard cells in $def_file" }
if {[dict get $counts other]} { fail "[dict get $counts other] cells of no known threshold flavour in $def_file" }
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "Cells: %d LVT, %d SLVT, %d RVT" [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT]]
set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "%s vt_mix: SLVT %.1f%% of %d cells (limit %.0f%%)" $verdict $share $cells $slvt_limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
