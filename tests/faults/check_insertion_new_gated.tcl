# Deliberate test bug for check-insertion: the register that the release 1.6 change added moves onto
# the gated clock of u_pool_gate's partial sums in the routed DEF

set results [expr {$argc ? [lindex $argv 0] : "build/peipus_se_bypass/results"}]
set def $results/6_final.def
set flop {u_stream_in.gate_bypass$_DFFE_PP_}
set victim {u_pool_gate.partial_q\[0\]\[0\]$_DFF_P_}
set flop_pin "( $flop CLK )"
set victim_pin "( $victim CLK )"

set source [open $def]
set text [read $source]
close $source

# Nets section, entry by entry
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
    puts stderr "no NETS section in $def"
    exit 1
}
set entries [split [string range $text $start [expr {$end - 1}]] ";"]
set removed 0
set added 0
set result {}
foreach entry $entries {
    if {[string first $flop_pin $entry] >= 0} {
        set entry [string map [list " $flop_pin" ""] $entry]
        incr removed
    }
    if {[string first $victim_pin $entry] >= 0} {
        set entry [string map [list $victim_pin "$victim_pin $flop_pin"] $entry]
        incr added
    }
    lappend result $entry
}
if {$removed != 1 || $added != 1} {
    puts stderr "clock pins of $flop and $victim not found once each in $def"
    exit 1
}

# The copy goes to a new file that replaces the old one, so a build folder of links is not written through.
set target [open $def.damaged w]
puts -nonewline $target "[string range $text 0 [expr {$start - 1}]][join $result ";"][string range $text $end end]"
close $target
file rename -force $def.damaged $def
puts "$flop moved onto the clock net of $victim"
