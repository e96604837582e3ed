# Scale-path latency of the RTL, measured in Verilator on the bench's workload

set latency_limit 8

# Sampled reads
# One early and one late read of each of the six scale words of a group. Every channel that
# these reads serve has a nonzero depthwise output in the workload case, because a zero output
# gives the same operand with any scale and hides its read. A changed case can make a read
# unobservable, and the check then fails on it by name: pick another read of the same word.
set sampled_reads {5 16 25 116 123 258 4590 4609 4623 4637 4642 4652}

proc fail {message} {
    puts "FAIL scale_latency: $message"
    exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
set work [file normalize [expr {$argc ? [lindex $argv 0] : "build/peipus_se/scale_latency"}]]
cd $root

# Sources from the design description
package require json
if {[catch {
    set source [open [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]]
    set design [json::json2dict [read $source]]
    close $source
    set sources [concat [dict get $design files] [dict get $design bench files] scripts/scale_latency_tb.sv]
    set period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]
} message]} { fail "cannot run: $message" }
foreach file $sources { if {![file readable $file]} { fail "cannot run: no file $file" } }

# Build
file mkdir $work
if {[catch {exec verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module scale_latency_tb -Mdir $work/obj {*}$sources -o scale_latency >& $work/build.log}]} {
    fail "cannot run: Verilator stopped, see $work/build.log"
}

proc run {read mask} {
    global work period_ns
    catch {exec $work/obj/scale_latency +test=workload +period_ns=$period_ns +probe_read=$read \
        +perturb_mask=[format %08x $mask] 2>@1} output
    set operands {}
    set address ""
    set loaded ""
    set complete 0
    foreach line [split $output \n] {
        regexp {^SCALE_READ address (\d+) loaded at edge (\d+)} $line -> address loaded
        if {[regexp {^OPERAND edge (\d+) lane (\d+) value (\S+)} $line -> edge lane value]} {
            dict set operands $edge,$lane $value
        }
        if {$line eq "SCALE_WINDOW complete"} { set complete 1 }
        if {[regexp {^SCALE_LATENCY error: (.*)} $line -> message]} { error $message }
    }
    if {$loaded eq ""} { error "no read loaded" }
    if {!$complete} { error "the run ended before the window of operand registers did" }
    list $address $loaded $operands
}

# First edge at which any projection operand register differs between two runs
proc first_change {plain perturbed} {
    set first ""
    foreach key [dict keys $plain] {
        lassign [split $key ,] edge lane
        if {![dict exists $perturbed $key]} { error "the runs printed different cycles" }
        if {[dict get $plain $key] ne [dict get $perturbed $key] && ($first eq "" || $edge < $first)} {
            set first $edge
        }
    }
    return $first
}

# Latency of each scale of a read
# A scale word holds the scales of three channels (words 0 to 3 of a group) or two (words 4
# and 5), and the scale word register keeps it while those channels pass one a cycle, so the
# first channel's scale reaches the operand registers 5 cycles after the address register and
# the last one 7. Each scale is therefore changed in a run of its own, by flipping its bit 8:
# the product moves by 256 times the depthwise output, so the rounded operand moves by exactly
# that output. Inverting the whole word would leave a small output's operand unchanged at times,
# and the word's first change would show only its earliest channel with a nonzero output.
proc measure {read} {
    lassign [run $read 0] address loaded plain
    set word [expr {($address - 128) % 6}]
    set scales [expr {$word < 4 ? 3 : 2}]
    set figures {}
    for {set field 0} {$field < $scales} {incr field} {
        lassign [run $read [expr {1 << (9 * $field + 8)}]] address_again loaded_again perturbed
        if {$loaded_again ne $loaded || $address_again ne $address} {
            error "the altered run read at a different edge or address"
        }
        set first [first_change $plain $perturbed]
        if {$first eq ""} { error "scale $field of word $word at address $address changed no operand register" }
        lappend figures [expr {$first - $loaded}]
    }
    list $word $address $loaded $figures
}

# A read that cannot be measured fails the check, and the latency of the others is still given.
set latencies {}
set unmeasured 0
foreach read $sampled_reads {
    if {[catch {measure $read} result]} {
        puts "scale read $read: cannot run, $result"
        incr unmeasured
        continue
    }
    lassign $result word address loaded figures
    set latency [tcl::mathfunc::max {*}$figures]
    puts "scale read $read (word $word at address $address, address register loaded at edge $loaded):\
        scales reach the operand registers after [join $figures {, }] cycles, latency $latency cycles"
    lappend latencies $latency
}

if {![llength $latencies]} { fail "cannot run: none of the [llength $sampled_reads] sampled reads was measured" }
set latency [tcl::mathfunc::max {*}$latencies]
set verdict [expr {$latency <= $latency_limit && !$unmeasured ? "PASS" : "FAIL"}]
if {$unmeasured} {
    set sample "the worst of [llength $latencies] measured reads, and $unmeasured of [llength $sampled_reads] sampled reads cannot run"
} else {
    set sample "the worst of [llength $latencies] sampled reads"
}
puts "$verdict scale_latency: $latency cycles from the scale SRAM address register to the projection operand registers,\
    $sample (limit $latency_limit)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
