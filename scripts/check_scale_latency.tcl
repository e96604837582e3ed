# Scale-path latency of the RTL, measured in Verilator on the bench's workload

set latency_limit 8
set probed_reads {3 7 50 101 250 502 751 1000}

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
    set source [open design.json]
    set design [json::json2dict [read $source]]
    close $source
    set sources [concat [dict get $design files] [dict get $design bench files] scripts/scale_latency_tb.sv]
} message]} { fail "cannot run: $message" }
foreach file $sources { if {![file readable $file]} { fail "cannot run: no file $file" } }

# Build
file mkdir $work
if {[catch {exec verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module scale_latency_tb -Mdir $work/obj {*}$sources -o scale_latency >& $work/build.log}]} {
    fail "cannot run: Verilator stopped, see $work/build.log"
}

proc run {probe perturb} {
    global work
    catch {exec $work/obj/scale_latency +test=workload +period_ns=0.893 +probe_read=$probe +perturb=$perturb 2>@1} output
    set operands {}
    set loaded ""
    foreach line [split $output \n] {
        if {[regexp {^SCALE_READ address \d+ loaded at edge (\d+)} $line -> edge]} { set loaded $edge }
        if {[regexp {^OPERAND edge (\d+) lane (\d+) value (\S+)} $line -> edge lane value]} {
            dict set operands $edge,$lane $value
        }
        if {[string match "SCALE_LATENCY error*" $line]} { fail "cannot run: $line" }
    }
    list $loaded $operands
}

# Probes
# For each probed read, one run inverts the scale word and one does not, and the first cycle
# in which a projection operand register differs is counted from the edge that loaded the
# SRAM's address register. A lane whose depthwise output is zero gives the same operand with
# any scale, so a read can show its first change late or not at all. The latency is therefore
# the earliest first change over all probed reads.
set latencies {}
foreach probe $probed_reads {
    lassign [run $probe 0] loaded plain
    lassign [run $probe 1] loaded_again perturbed
    if {$loaded eq "" && $loaded_again eq ""} {
        puts "scale read $probe: not reached, the workload ended first"
        continue
    }
    if {$loaded ne $loaded_again} { fail "cannot run: scale read $probe came at different edges in the two runs" }
    if {![dict size $plain]} { fail "cannot run: no operand registers printed after scale read $probe" }
    set first ""
    foreach key [lsort -dictionary [dict keys $plain]] {
        lassign [split $key ,] edge lane
        if {![dict exists $perturbed $key]} { fail "cannot run: the runs printed different cycles" }
        if {[dict get $plain $key] ne [dict get $perturbed $key] && ($first eq "" || $edge < $first)} { set first $edge }
    }
    if {$first eq ""} {
        puts "scale read $probe (address register loaded at edge $loaded): no operand changed"
        continue
    }
    set latency [expr {$first - $loaded}]
    puts "scale read $probe (address register loaded at edge $loaded): first operand change at edge $first, latency $latency cycles"
    lappend latencies $latency
}
if {[llength $latencies] < 2} { fail "only [llength $latencies] of [llength $probed_reads] probed reads reached an operand register" }
set latency [tcl::mathfunc::min {*}$latencies]
set matching [llength [lsearch -all -exact $latencies $latency]]
if {$matching < 2} { fail "the earliest change, $latency cycles, was seen on one read only" }
set verdict [expr {$latency <= $latency_limit ? "PASS" : "FAIL"}]
puts "$verdict scale_latency: $latency cycles from the scale SRAM address register to the projection operand registers,\
    seen on $matching of [llength $probed_reads] reads (limit $latency_limit)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
