# Deliberate test bug for scan-flush: chain 3 skips its flop 100 in the routed netlist

set results [expr {$argc ? [lindex $argv 0] : "build/peipus_se/results"}]

set netlist $results/6_final.v
set chain_table $results/scan_chains.tsv
set chain 3
set skipped 100

# Flops at the two positions, by the table's names
set source [open $chain_table]
set names {}
while {[gets $source line] >= 0} {
    lassign [split $line \t] table_chain position instance
    if {$table_chain eq $chain && $position in [list $skipped [expr {$skipped + 1}]]} {
        dict set names $position $instance
    }
}
close $source
if {[dict size $names] != 2} {
    puts stderr "chain $chain has no flops at positions $skipped and [expr {$skipped + 1}] in $chain_table"
    exit 1
}

# The net on a flop's SI pin, and where it stands in the text
proc scan_input {text instance} {
    set plain [string map {\\ {}} $instance]
    set name [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain] ? " $plain " : " \\$plain "}]
    set start [string first $name $text]
    if {$start < 0} { return {} }
    set end [string first ";" $text $start]
    set pin [string first ".SI(" $text $start]
    if {$pin < 0 || $pin > $end} { return {} }
    set first [expr {$pin + 4}]
    set last [expr {[string first ")" $text $first] - 1}]
    list $first $last [string range $text $first $last]
}

set source [open $netlist]
set text [read $source]
close $source
set ahead [scan_input $text [dict get $names $skipped]]
set behind [scan_input $text [dict get $names [expr {$skipped + 1}]]]
if {![llength $ahead] || ![llength $behind]} {
    puts stderr "the scan inputs of chain $chain at $skipped and [expr {$skipped + 1}] were not found in $netlist"
    exit 1
}
lassign $behind first last net
set text [string replace $text $first $last [lindex $ahead 2]]
puts "[dict get $names [expr {$skipped + 1}]] SI: $net replaced by [lindex $ahead 2]"

# The copy goes to a new file that replaces the old one, so a build folder of links is not written through.
set target [open $netlist.damaged w]
puts -nonewline $target $text
close $target
file rename -force $netlist.damaged $netlist
