# Scan chains of the delivered netlist, traced from each scan_in to its scan_out, with the polarity at each flop

source [file join [file dirname [info script]] .. flow settings.tcl]
set netlist $::env(HANDOFF_NETLIST)
set stitch_table $::env(HANDOFF_STITCH_TABLE)
set output_dir $::env(HANDOFF_OUTPUT)

foreach lib [concat [corner_libs TT $vt_flavours] $macro_libs] { read_liberty $lib }
read_verilog $netlist
link_design $design_top

proc plain_name {name} { string map {\\ {}} $name }

proc cell_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    return ""
}

proc output_net {cell} {
    get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

# The next scan stage behind a net: an SI pin or a scan_out port, reached through buffers and inverters.
# Returns a list of {kind object inverted}, where inverted counts the inverters on the way modulo 2.
proc next_stage {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output" && [string match scan_out* [get_full_name $port]]} {
                lappend found [list port [get_full_name $port] $inverted]
            }
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $pin lib_pin_name] eq "SI"} {
                lappend found [list flop $cell $inverted]
            } elseif {[get_property $master is_buffer]} {
                lappend pending [output_net $cell] $inverted
            } elseif {[get_property $master is_inverter]} {
                lappend pending [output_net $cell] [expr {!$inverted}]
            }
        }
    }
    return $found
}

# Chains as stitched by the flow, the order to confirm
set stitched {}
set source [open $stitch_table]
gets $source header
if {$header ne "chain\tposition\tinstance"} { error "handoff_scan_chains: $stitch_table has no stitch table header" }
while {[gets $source line] >= 0} {
    if {![regexp {^(\d+)\t(\d+)\t(\S+)$} $line -> chain position instance]} { error "handoff_scan_chains: unread line in $stitch_table: $line" }
    dict lappend stitched $chain [plain_name $instance]
}
close $source

# Trace
set chains {}
set traced_count 0
foreach chain [lsort -integer [dict keys $stitched]] {
    set stages [next_stage [get_nets "scan_in\[$chain\]"]]
    set flops {}
    set held 0
    while {1} {
        if {[llength $stages] != 1} {
            error "handoff_scan_chains: chain $chain after [llength $flops] flops leads to [llength $stages] scan stages"
        }
        lassign [lindex $stages 0] kind stage inverted
        if {$kind eq "port"} break
        set held [expr {$held ^ $inverted}]
        set cell $stage
        set output [cell_pin $cell QN]
        if {$output eq ""} {
            error "handoff_scan_chains: [get_full_name $cell] has no QN output"
        }

        # The SDFH flops drive only QN, so every flop inverts on its way to the next stage.
        set stages [next_stage [get_nets -of_objects $output]]
        set step [expr {1 ^ [lindex $stages 0 2]}]
        lappend flops [list [plain_name [get_full_name $cell]] [get_property $cell ref_name] $held $step]
        set held [expr {$held ^ 1}]
        if {[llength $flops] > 100000} { error "handoff_scan_chains: chain $chain does not end" }
    }
    if {$stage ne "scan_out\[$chain\]"} {
        error "handoff_scan_chains: chain $chain ends at $stage"
    }
    set names [lmap flop $flops { lindex $flop 0 }]
    if {$names ne [dict get $stitched $chain]} {
        error "handoff_scan_chains: chain $chain of the netlist differs from the flow's stitch table"
    }
    dict set chains $chain $flops
    incr traced_count [llength $flops]
}

# Every scan flop of the netlist on some chain, but the free spare flops, whose D input is still
# on a tie cell. A spare flop that a change has put to use counts like any other.
set scan_flops 0
set spare_flops 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    set free 0
    if {[string match spare_* [get_full_name $cell]]} {
        set tie [get_pins -quiet -of_objects [get_nets -of_objects [cell_pin $cell D]] -filter "direction == output"]
        set free [expr {[llength $tie] == 1 && [string match TIE* [get_property [get_cells -of_objects $tie] ref_name]]}]
    }
    if {$free} { incr spare_flops } else { incr scan_flops }
}
if {$scan_flops != $traced_count} {
    error "handoff_scan_chains: $scan_flops scan flops in the netlist, $traced_count on the chains"
}
puts "handoff_scan_chains: $traced_count flops on the chains, $spare_flops free spare flops outside them"

# Order of the flops
set table [open $output_dir/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tcell\tinverts\tfrom_scan_in\tto_scan_out"
set summary {}
dict for {chain flops} $chains {
    set to_out 0
    set reversed {}
    foreach flop [lreverse $flops] {
        set to_out [expr {$to_out ^ [lindex $flop 3]}]
        lappend reversed $to_out
    }
    set to_scan_out [lreverse $reversed]
    set position 0
    foreach flop $flops out $to_scan_out {
        lassign $flop name cell held step
        puts $table [join [list $chain $position $name $cell $step $held $out] \t]
        incr position
    }
    set through [expr {[lindex $flops 0 2] ^ [lindex $to_scan_out 0]}]
    lappend summary [list $chain [llength $flops] [lindex $flops 0 0] [lindex $flops end 0] $through]
}
close $table

# Summary
set text [open $output_dir/scan_chains.txt w]
puts $text "Peipus-SE ($design_top) scan chains"
puts $text ""
puts $text "Traced in the scan-inserted netlist by scripts/handoff_scan_chains.tcl."
puts $text "The chains shift on the rising edge of core_clk while scan_en is 1, at up to 100 MHz."
puts $text "Chain i runs from scan_in\[i\] to scan_out\[i\]. Position 0 is the flop next to scan_in."
puts $text "The scan flops (SDFHx1 to SDFHx3) store the value at SI and drive only QN, its complement,"
puts $text "so the data is inverted at every flop of a chain."
puts $text ""
puts $text "scan_chains.tsv lists every flop in shift order, with three flags:"
puts $text "  inverts       1 where the bit is inverted between this flop and the next stage"
puts $text "  from_scan_in  1 where the flop holds the complement of the bit shifted in at scan_in"
puts $text "  to_scan_out   1 where the flop's value leaves scan_out as its complement"
puts $text "For example, a bit b shifted into chain 0 is held as b at position 0 and as not b at position 1."
puts $text ""
puts $text [format "%-6s %-12s %-12s %7s  %-10s  %s" chain scan_in scan_out length "flush" "first and last flop"]
foreach entry $summary {
    lassign $entry chain length first last through
    puts $text [format "%-6s %-12s %-12s %7d  %-10s  %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $length \
        [expr {$through ? "inverted" : "true"}] $first]
    puts $text [format "%-6s %-12s %-12s %7s  %-10s  %s" "" "" "" "" "" $last]
}
puts $text ""
puts $text "Flush gives the polarity at scan_out of a bit shifted in at scan_in after 'length' cycles."
puts $text [format "Scan flops in all: %d in %d chains." $traced_count [dict size $chains]]
close $text
puts "handoff_scan_chains: $traced_count flops in [dict size $chains] chains traced from scan_in to scan_out"
