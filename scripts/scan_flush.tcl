# Scan flush simulation of the routed netlist in Verilator

set root [file normalize [file join [file dirname [info script]] ..]]
set netlist [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "build/peipus_se/results/6_final.v"}]]
set chain_table [file normalize [expr {$argc > 1 ? [lindex $argv 1] : "build/peipus_se/results/scan_chains.tsv"}]]
set work [file normalize [expr {$argc > 2 ? [lindex $argv 2] : "build/peipus_se/scan_flush"}]]

proc fail {message} {
    puts "FAIL scan_flush: $message"
    exit 1
}

# Chain lengths from the stitching table (chain, position, instance)
if {[catch {open $chain_table} source]} { fail "cannot run: $source" }
gets $source header
if {![string match "chain\tposition\tinstance*" $header]} { fail "cannot run: $chain_table has no chain table header" }
set lengths {}
while {[gets $source line] >= 0} {
    if {![regexp {^(\d+)\t(\d+)\t\S+} $line -> chain position]} { fail "cannot run: unreadable line in $chain_table: $line" }
    dict incr lengths $chain
}
close $source
if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3 4 5 6 7}} { fail "the chain table does not hold chains 0 to 7" }
if {![file readable $netlist]} { fail "cannot run: no netlist $netlist" }

# Cell models, from the kit's typical Liberty
# The clock gate, which Yosys leaves out, and the SRAMs take the bench's models.
file mkdir $work
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*] {
            set plain $work/[file rootname [file tail $file]].lib
            if {[file extension $file] eq ".gz"} {
                exec gzip -dc $file > $plain
            } else {
                file copy -force $file $plain
            }
            lappend libs $plain
        }
    }
}
if {[llength $libs] != 10} { fail "cannot run: [llength $libs] of the 10 typical libraries found in $lib_dir" }
if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func [join $libs]; write_verilog -noattr $work/cells.v" 2>@1} message]} {
    fail "cannot run: the cell models were not built: $message"
}

# Clock gates of other sizes than the bench's ICGx1, such as resized memory gates, get its model
set source [open $netlist]
set gate_cells [lsort -unique [regexp -all -inline {\mICGx\w+_ASAP7_75t_\w+} [read $source]]]
close $source
set target [open $work/clock_gates.sv w]
foreach cell $gate_cells {
    if {[string match ICGx1_ASAP7_75t_L $cell]} continue
    puts $target "module $cell (input logic CLK, input logic ENA, input logic SE, output logic GCLK);"
    puts $target "    ICGx1_ASAP7_75t_L u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    puts $target "endmodule"
}
close $target

# Build and run
set sources [list $work/cells.v $work/clock_gates.sv {*}[glob $root/tb/macros/*.sv] $netlist $root/scripts/scan_flush_tb.sv]
set build_log $work/build.log
if {[catch {exec verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
        --top-module scan_flush_tb -Mdir $work/obj {*}$sources -o scan_flush >& $build_log}]} {
    fail "cannot run: Verilator stopped, see $build_log"
}
set plusargs [lmap {chain length} $lengths { expr {"+length$chain=$length"} }]
set status [catch {exec $work/obj/scan_flush +verilator+rand+reset+2 {*}$plusargs 2>@1} output]
puts $output
set verdict [lsearch -inline -regexp [split $output \n] {^(PASS|FAIL) scan_flush:}]
if {$status || $verdict eq ""} { fail "the simulation ended without a verdict" }
exit [expr {[string match PASS* $verdict] ? 0 : 1}]
